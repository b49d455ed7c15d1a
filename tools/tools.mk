# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_FATAL := \[SDC-[0-9]+\]|^Error|\[ERROR

# place and route
PNR := laypnr -exit
export FLOW_HOOKS := tools/hooks
PNR_FATAL := \[ERROR |^Error|\[WARNING STA-[0-9]+\] .* not found|\[WARNING STA-0471\]

# equivalence of the placed netlist with the synthesized one
EQUIV := python3 tools/equiv.py

# simulation and cell models for the project's own checks
export SIM := poppy sim --threads 2 --build-threads 2
export MODELS := gatesyn models --lib
export ROUTER := $(PNR)
