SHELL := /bin/bash
# block: ogee_dfa (five lanes) or ogee_dfa6 (six lanes)
BLOCK ?= ogee_dfa
BUILD := build/$(BLOCK)
SIGNOFF_CONFIG := signoff/$(BLOCK).toml
DESIGN_JSON := $(if $(filter ogee_dfa,$(BLOCK)),design.json,designs/$(BLOCK).json)
export BLOCK BUILD DESIGN_JSON
THREADS ?= 6

.PHONY: all ci signoff-front clean

all: place

# flow.mk first, since the back end names its placed database
include mk/flow.mk
include $(filter-out mk/flow.mk,$(sort $(wildcard mk/*.mk)))

signoff-front:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_front_$(BLOCK)

ci: signoff-front place check-floorplan early

clean:
	rm -rf build/*
