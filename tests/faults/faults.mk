# Damaged copies of the routed database for the sign-off faults, made by the
# router: make -f Makefile -f tests/faults/faults.mk TARGET

.PHONY: fault-clock-sink fault-clock-branch fault-clock-buffer fault-hold-buffers

FAULT_DB := $(LAYOUT)/8_route.odb
# a flop of egress, which both blocks have
FAULT_SINK ?= u_egress.open_map[147]$$_SDFF_PP0_

# The damaged database replaces the original by a rename, so that a build
# copy that shares its files with the real build leaves that build intact.
fault-clock-sink:
	IN_DB=$(FAULT_DB) OUT_DB=$(LAYOUT)/8_route.fault.odb SINK='$(FAULT_SINK)' \
	  $(ROUTER) $(ROUTER_OPTS) tests/faults/move_clock_sink.tcl
	mv $(LAYOUT)/8_route.fault.odb $(FAULT_DB)

fault-clock-branch:
	IN_DB=$(FAULT_DB) OUT_DB=$(LAYOUT)/8_route.fault.odb SINK='$(FAULT_SINK)' \
	  $(ROUTER) $(ROUTER_OPTS) tests/faults/slow_clock_branch.tcl
	mv $(LAYOUT)/8_route.fault.odb $(FAULT_DB)

fault-clock-buffer:
	IN_DB=$(FAULT_DB) OUT_DB=$(LAYOUT)/8_route.fault.odb SINK='$(FAULT_SINK)' \
	  $(ROUTER) $(ROUTER_OPTS) tests/faults/remove_clock_buffer.tcl
	mv $(LAYOUT)/8_route.fault.odb $(FAULT_DB)

fault-hold-buffers:
	IN_DB=$(FAULT_DB) OUT_DB=$(LAYOUT)/8_route.fault.odb COPIES=3 \
	  $(ROUTER) $(ROUTER_OPTS) tests/faults/copy_hold_buffers.tcl
	mv $(LAYOUT)/8_route.fault.odb $(FAULT_DB)
