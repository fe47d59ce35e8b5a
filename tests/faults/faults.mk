include tools/pnr.mk

.PHONY: moved-cell-drc

# the router's report replaced by its check of a cell moved off its wires
moved-cell-drc:
	FAULT_ODB=build/flow/route/hooghly_mcs.odb FAULT_REPORT=build/flow/route/drc.rpt \
	  $(OPENROAD_EXE) -no_init -threads 1 -exit tests/faults/moved_cell.tcl
