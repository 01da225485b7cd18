SHELL := /bin/bash
# block: ogee_dfa (five lanes) or ogee_dfa6 (six lanes)
BLOCK ?= ogee_dfa
BUILD := build/$(BLOCK)
SIGNOFF_CONFIG := signoff/$(BLOCK).toml
DESIGN_JSON := $(if $(filter ogee_dfa,$(BLOCK)),design.json,designs/$(BLOCK).json)
export BLOCK BUILD DESIGN_JSON
THREADS ?= 6

.PHONY: all ci signoff-front signoff-front-ogee_dfa6 clean

all: place

# flow.mk first, since the back end names its placed database
include mk/flow.mk
include $(filter-out mk/flow.mk,$(sort $(wildcard mk/*.mk)))

signoff-front:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_front_$(BLOCK)

# the derivative's front checks
signoff-front-ogee_dfa6:
	signoff run signoff/ogee_dfa6.toml --only lock,design,bench --out build/signoff_front_ogee_dfa6

ci: signoff-front signoff-front-ogee_dfa6 place check-floorplan early

clean:
	rm -rf build/*
