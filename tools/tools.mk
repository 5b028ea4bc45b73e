# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_REF := gatesyn ref
# synthesis reads a constraint that fails as a warning: such a line in its log stops the stage
SYNTH_SDC_FAILED := ^Warning: \[SDC-002\] [^ ]*\.sdc:

# placement and routing
PNR := laypnr -exit

# simulation and equivalence
SIM := poppy sim
EQUIV := eqcheck
EQUIV_SCRIPT := tools/equiv.sh
ALERT_OFF_SCRIPT := tools/alert_off.sh

# tool settings that OpenROAD lacks, sourced by the layout stages
export FLOW_HOOKS := tools/hooks
