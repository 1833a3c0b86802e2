# Scan shift simulation

SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCAN_BUILD := $(SCAN_ROOT)/build/scan
SCAN_FLOW := $(SCAN_ROOT)/build/flow
SCAN_JOBS ?= 3
SCAN_SEED ?= 1

# Simulate the repaired final database where there is one, else the final or the placed one
scan_odb_of = $(firstword $(wildcard $(SCAN_FLOW)/$(1)/eco/results/6_final.odb \
  $(SCAN_FLOW)/$(1)/results/6_final.odb) \
  $(SCAN_FLOW)/$(1)/results/3_place.odb)
SCAN_LINK_ODB ?= $(call scan_odb_of,rru_link)
SCAN_TOP_ODB ?= $(call scan_odb_of,rru_top)
SCAN_LINK_CHAINS ?= $(SCAN_FLOW)/rru_link/results/scan_chains.json
SCAN_TOP_CHAINS ?= $(SCAN_FLOW)/rru_top/results/scan_chains.json
SCAN_SIM = python3 $(SCAN_ROOT)/scripts/scan_sim/scan_sim.py --jobs $(SCAN_JOBS) --seed $(SCAN_SEED)
SCAN_NETLIST = mkdir -p $(SCAN_BUILD)/netlist && SCAN_ODB=$(1) SCAN_NETLIST=$(SCAN_BUILD)/netlist/$(2).v \
  openroad -no_init -exit $(SCAN_ROOT)/flow/scan/write_netlist.tcl

.PHONY: scan-sim-link scan-sim-top

scan-sim-link:
	$(call SCAN_NETLIST,$(SCAN_LINK_ODB),rru_link)
	$(SCAN_SIM) --level link --netlist $(SCAN_BUILD)/netlist/rru_link.v --chains $(SCAN_LINK_CHAINS) \
	  --out $(SCAN_BUILD)/sim_link

scan-sim-top:
	$(call SCAN_NETLIST,$(SCAN_LINK_ODB),rru_link)
	$(call SCAN_NETLIST,$(SCAN_TOP_ODB),rru_top)
	$(SCAN_SIM) --level top --netlist $(SCAN_BUILD)/netlist/rru_top.v --chains $(SCAN_TOP_CHAINS) \
	  --link-netlist $(SCAN_BUILD)/netlist/rru_link.v --link-chains $(SCAN_LINK_CHAINS) --out $(SCAN_BUILD)/sim_top
