First ogee_dfa6 placement
=========================

The derivative was synthesized, floorplanned and placed at commit 353453f with the working changes that became commit
8767587, and carried through the clock tree to a trial global route in two floorplans that differ only in the class
maps. Both have the same outline, die 2,324.70 x 1,549.80 um and core 2,301.60 x 1,527.12 um, derived by the floorplan
script from 855,112 um2 of standard cells, 157,838 um2 of scan growth on 10,874 flip-flops and 647,082 um2 of macros.

Class maps
----------

With three lanes in each row, the floorplan of ``ogee_dfa`` puts the two rows of class maps in the same three columns,
back to back across the band's centre line. The global router could not clear that floorplan's overflow. It ran all
50 of its extra iterations, then began to take non-default rules off clock nets, and the run was stopped::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 49/50
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_core.u_ingress.out_clk

In the second floorplan the north map of each column moves west and the south map east by half a map width and 10 um,
so each pair stands side by side 20 um apart and the band keeps its north-south channels between the pairs. The same
global route then cleared its overflow in 11 extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          266928        116843           43.77%             0 /  0 /  0
    Metal3          458408        218507           47.67%             0 /  0 /  0
    Metal4          646152        100969           15.63%             0 /  0 /  0
    Metal5          668574         99742           14.92%             0 /  0 /  0
    route: global route overflow none

.. list-table:: Trial global route, slow corner, after the global-route repair
   :header-rows: 1

   * - Floorplan
     - Extra iterations
     - Overflow
     - Setup WNS (ns)
     - Hold WNS, fast (ns)
     - Insertion, skew (ns)
   * - maps back to back
     - 50 and more
     - not cleared, run stopped
     - not reached
     - not reached
     - 2.554, 0.408 at the clock tree stage
   * - maps side by side
     - 11
     - none
     - +0.180 (-0.338 before repair)
     - +0.080
     - 2.580, 0.497

The second floorplan was kept. Its trunk is 1,902 um long to the branch point, since the middle of the band is now free
and the branch point no longer steps west of the middle map.

Issue loop
----------

``scripts/issue_paths.tcl`` lists the worst request and grant paths of the kept floorplan's first placement, at the
slow corner on placement estimates and before any timing repair. A request path runs from a lane's registers to a
bank's SRAM inputs. A grant path runs from any lane's registers through a bank's arbiter back into a lane's registers,
and its bank is the one nearest the point of the path farthest from both ends. Wire is the sum of the Manhattan
distances from each driver pin to the next load pin on the path. The worst rows::

    ISSUE_PATHS_ODB=build/ogee_dfa6/5_place.odb BLOCK=ogee_dfa6 openroad -exit -no_init scripts/issue_paths.tcl

    kind     bank from_lane to_lane slack, ns  wire, um  endpoint
    grant       0         1       1     0.169      1752  u_core.gen_lane[1].u_lane.class_address[2]$_SDFFE_PP0P_/D
    grant       3         4       4     0.173      1562  u_core.gen_lane[4].u_lane.class_address[5]$_SDFFE_PP0P_/D
    grant       0         0       0     0.177      1522  u_core.gen_lane[0].u_lane.class_address[5]$_SDFFE_PP0P_/D
    grant       1         1       1     0.193      2547  u_core.gen_lane[1].u_lane.u_match_queue.gen_entry[6].word[56]$_DFF_P_/D
    grant       4         5       5     0.264      1221  u_core.gen_lane[5].u_lane.command_start$_SDFFE_PP0P_/D
    grant       4         4       4     0.330      1321  u_core.gen_lane[4].u_lane.gen_stream[2].base[11]$_DFF_P_/D
    grant       3         3       3     0.416      1244  u_core.gen_lane[3].u_lane.gen_stream[1].base[6]$_DFF_P_/D
    grant       0         2       2     0.452      1385  u_core.gen_lane[2].u_lane.class_address[6]$_SDFFE_PP0P_/D
    grant       3         5       5     0.527      1953  u_core.gen_lane[5].u_lane.gen_stream[2].base[5]$_DFF_P_/D
    grant       1         0       0     0.539      2219  u_core.gen_lane[0].u_lane.u_match_queue.gen_entry[2].word[56]$_DFF_P_/D
    grant       1         2       2     0.566      1223  u_core.gen_lane[2].u_lane.class_address[0]$_SDFFE_PP0P_/D
    grant       2         1       1     0.677      1501  u_core.gen_lane[1].u_lane.gen_stream[0].offset[36]$_DFF_P_/D
    grant       4         0       2     0.688      1951  u_core.gen_lane[2].u_lane.gen_stream[3].u_buffer.byte_index[2]$_SDFFE_PP0P_/D
    grant       5         5       5     0.799      1168  u_core.gen_lane[5].u_lane.gen_stream[3].offset[38]$_DFF_P_/D
    grant       1         0       4     0.912      1705  u_core.gen_lane[4].u_lane.gen_stream[2].u_buffer.count[1]$_SDFF_PP0_/D
    grant       2         2       2     0.978      1281  u_core.gen_lane[2].u_lane.gen_stream[2].offset[37]$_DFF_P_/D
    grant       4         3       3     1.033      1655  u_core.gen_lane[3].u_lane.gen_stream[2].offset[36]$_DFF_P_/D
    request     2         0       0     1.397      3448  u_core.gen_bank[2].u_bank.u_sram/A_DIN[28]
    request     5         0       0     1.415      3291  u_core.gen_bank[5].u_bank.u_sram/A_DIN[28]
    request     5         3       3     1.564      3080  u_core.gen_bank[5].u_bank.u_sram/A_DIN[28]
    request     2         3       3     1.769      3114  u_core.gen_bank[2].u_bank.u_sram/A_DIN[28]
    request     2         1       1     1.958      2936  u_core.gen_bank[2].u_bank.u_sram/A_DIN[27]
    request     5         1       1     2.018      2784  u_core.gen_bank[5].u_bank.u_sram/A_DIN[28]

Every grant loop has at least +0.169 ns and every request path at least +1.397 ns before repair, so the loop is not
short at six lanes and the arbiters stay at the bank pin edges. The worst grant loop, lane 1 through bank 0, carries
1,752 um of wire.
