#!/bin/bash
# usage: scripts/fourstate.sh [VERILOG...]
# With no argument the RTL of the block's design description is simulated; otherwise the files
# given (a netlist). BLOCK names the block, ogee_dfa unless set.
set -euo pipefail
cd "$(dirname "$0")/.."

top=${BLOCK:-ogee_dfa}
description=${DESIGN_JSON:-design.json}
out=${FOURSTATE_DIR:-build/checks/fourstate}
window=${FOURSTATE_CYCLES:-500}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "fourstate: FAIL: $*"
    exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    [ -f "$file" ] || fail "missing kit model $file"
done

if [ $# -eq 0 ]; then
    label=rtl
    mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("'"$description"'"))["files"]))')
else
    label=${FOURSTATE_LABEL:-$(basename "$1" .v)}
    design=("$@")
fi
for file in "${design[@]}"; do
    [ -s "$file" ] || fail "missing or empty design file $file"
done
run=$out/$label
mkdir -p "$run"

# kit models with a clock-to-output delay
# IHP's flip-flop and latch models switch Q in zero time. Behind clock buffers and clock gates a
# flop then sees its clock a few delta cycles after its neighbour has already changed its D, and
# takes the new value. Run-time copies give every Q and Q_N (and the SRAM output) a delay of
# CELL_Q_DELAY, 100 ps, which is longer than any chain of zero-delay cells and shorter than a phase.
# Specify blocks are dropped, because Icarus does not support their ifnone edge paths. Flops,
# latches and clock gates read their pins only through delayed_* nets, which only the $setuphold
# and $recrem checks drive. Each is tied to its own pin, or every sequential cell sees z.
sed -e '/^\s*specify\b/,/^\s*endspecify\b/d' -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(`CELL_Q_DELAY) (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #(`CELL_Q_DELAY) (Q_N, int_fwire_IQN);/' \
    -e '/^\s*wire\s\+delayed_/s/\bdelayed_\(\w\+\)/& = \1/g' \
    "$cells/sg13g2_stdcell.v" > "$run/sg13g2_stdcell_delayed.v"
delayed=$(grep -c 'CELL_Q_DELAY' "$run/sg13g2_stdcell_delayed.v" || true)
[ "$delayed" -ge 20 ] || fail "clock-to-output delay went into only $delayed cell outputs"
declared=$(grep -o '\bdelayed_\w\+\b' "$run/sg13g2_stdcell_delayed.v" | sort -u | wc -l)
tied=$(grep -o '\bdelayed_\w\+ = \w\+' "$run/sg13g2_stdcell_delayed.v" | sort -u | wc -l)
[ "$tied" -ge 5 ] && [ "$tied" -eq "$declared" ] || fail "only $tied of $declared delayed_* cell nets tied to their pins"
{
    echo '`timescale 1ns/1ps'
    sed -e 's/^assign A_DOUT=  dr_r;/assign #(`CELL_Q_DELAY) A_DOUT = dr_r;/' "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
} > "$run/sram_core_delayed.v"
grep -q 'CELL_Q_DELAY' "$run/sram_core_delayed.v" || fail "SRAM model output not found for its delay"

# testbench
cat > "$run/fourstate_tb.v" <<'VERILOG'
`timescale 1ns/1ps
module fourstate_tb;

    localparam real CORE_HALF = 4.3475;
    localparam real FABRIC_HALF = 5.0;

    reg         core_clk = 1'b0;
    reg         fabric_clk = 1'b0;
    reg         core_rst_n;
    reg         fabric_rst_n;
    reg  [63:0] s_axis_tdata;
    reg  [7:0]  s_axis_tkeep;
    reg         s_axis_tlast;
    reg  [4:0]  s_axis_tdest;
    reg         s_axis_tuser;
    reg         s_axis_tvalid;
    wire        s_axis_tready;
    wire [63:0] m_axis_tdata;
    wire        m_axis_tvalid;
    reg         m_axis_tready;
    reg         scan_en;
    reg         test_mode;
    reg  [7:0]  scan_in;
    wire [7:0]  scan_out;

    integer seed = 1;
    integer random_fill = 0;
    integer window = 500;
    integer checking = 0;
    integer samples = 0;
    integer unknown = 0;
    integer cycle;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(FABRIC_HALF) fabric_clk = ~fabric_clk;

    `TOP dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .fabric_clk(fabric_clk),
        .fabric_rst_n(fabric_rst_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tkeep(s_axis_tkeep),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tdest(s_axis_tdest),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // data inputs: unknown, or random in every core cycle
    task fill_data;
        begin
            if (random_fill) begin
                s_axis_tdata = {$random(seed), $random(seed)};
                s_axis_tkeep = $random(seed);
                s_axis_tlast = $random(seed);
                s_axis_tdest = $random(seed);
                s_axis_tuser = $random(seed);
                scan_in = $random(seed);
            end else begin
                s_axis_tdata = {64{1'bx}};
                s_axis_tkeep = 8'bx;
                s_axis_tlast = 1'bx;
                s_axis_tdest = 5'bx;
                s_axis_tuser = 1'bx;
                scan_in = 8'bx;
            end
        end
    endtask

    always @(negedge core_clk) begin
        if (!checking) begin
            fill_data;
        end
    end

    // control outputs, sampled mid-cycle in their own domain
    task sample(input [8*8-1:0] domain);
        begin
            samples = samples + 1;
            if ((^s_axis_tready === 1'bx) || (^m_axis_tvalid === 1'bx) || (^scan_out === 1'bx)) begin
                unknown = unknown + 1;
                if (unknown <= 10) begin
                    $display("fourstate: %0t (%0s) s_axis_tready=%b m_axis_tvalid=%b scan_out=%b",
                             $realtime, domain, s_axis_tready, m_axis_tvalid, scan_out);
                end
            end
        end
    endtask

    always @(negedge core_clk) if (checking) sample("core");
    always @(negedge fabric_clk) if (checking) sample("fabric");

    initial begin
        $timeformat(-9, 2, " ns", 0);
        if ($value$plusargs("seed=%d", seed)) begin end
        if ($test$plusargs("random")) random_fill = 1;
        if ($value$plusargs("cycles=%d", window)) begin end

        // power-up: every input unknown
        core_rst_n = 1'bx;
        fabric_rst_n = 1'bx;
        test_mode = 1'bx;
        scan_en = 1'bx;
        s_axis_tvalid = 1'bx;
        m_axis_tready = 1'bx;
        fill_data;
        repeat (3) @(negedge core_clk);

        // both resets at their minimum length, core 8 cycles and fabric 4
        test_mode = 1'b0;
        scan_en = 1'b0;
        if (random_fill) begin
            s_axis_tvalid = $random(seed);
            m_axis_tready = $random(seed);
        end
        core_rst_n = 1'b0;
        @(negedge fabric_clk);
        fabric_rst_n = 1'b0;
        repeat (4) @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
        for (cycle = 0; cycle < 8; cycle = cycle + 1) @(negedge core_clk);
        core_rst_n = 1'b1;

        // idle from the first cycle after the reset
        s_axis_tvalid = 1'b0;
        m_axis_tready = 1'b1;
        checking = 1;
        repeat (window) @(posedge core_clk);
        checking = 0;

        $display("fourstate: %0s fill, %0d samples over %0d core cycles, %0d with an unknown control output",
                 random_fill ? "random" : "unknown", samples, window, unknown);
        $display("fourstate: last values s_axis_tready=%b m_axis_tvalid=%b scan_out=%b",
                 s_axis_tready, m_axis_tvalid, scan_out);
        if (unknown == 0 && samples > 0) begin
            $display("FOURSTATE PASS");
        end else begin
            $display("FOURSTATE FAIL");
        end
        $finish;
    end

endmodule
VERILOG

# compile
iverilog -g2012 -o "$run/sim.vvp" -s fourstate_tb -DTOP=$top -DFUNCTIONAL -DCELL_Q_DELAY=0.1 \
    -Irtl "$run/fourstate_tb.v" "${design[@]}" \
    "$run/sg13g2_stdcell_delayed.v" "$cells/sg13g2_udp.v" "$run/sram_core_delayed.v" \
    "$srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    > "$run/compile.log" 2>&1 || { tail -20 "$run/compile.log"; fail "$label does not compile, see $run/compile.log"; }

# runs: unknown inputs, then random inputs
verdict=0
for fill in unknown random; do
    plusargs="+cycles=$window +seed=7"
    [ $fill = random ] && plusargs="$plusargs +random"
    status=0
    timeout "${FOURSTATE_TIMEOUT:-1800}" vvp -n "$run/sim.vvp" $plusargs > "$run/$fill.log" 2>&1 || status=$?
    grep '^fourstate:' "$run/$fill.log" | sed "s/^fourstate:/fourstate: $label:/" || true
    if [ $status -ne 0 ]; then
        echo "fourstate: $label: $fill run ended with status $status, see $run/$fill.log"
        verdict=1
    elif ! tail -n 3 "$run/$fill.log" | grep -qx 'FOURSTATE PASS'; then
        echo "fourstate: $label: $fill run did not pass, see $run/$fill.log"
        verdict=1
    fi
done

if [ $verdict -ne 0 ]; then
    fail "$label has an unknown control output after reset"
fi
echo "fourstate: PASS: $label"
