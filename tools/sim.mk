FLOW_HOME ?= /opt/orfs/flow
# four-state event simulator; compiles and runs in one call, exits 1 on $error or a failed assertion
SIM := poppy sim
SIM_FLAGS := --threads 1 --build-threads 2
KIT_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
