# Outline from the synthesized area, with macro places and pin sides

source flow/hooks/checks.tcl
flow_check_constraints floorplan
flow_check_sdc_matches floorplan

set plan_dir $::env(OBJECTS_DIR)/floorplan
exec $::env(OPENROAD_EXE) -python -exit -no_splash flow/floorplan.py \
  --odb $::env(RESULTS_DIR)/1_synth.odb \
  --out $plan_dir \
  --plan $::env(RESULTS_DIR)/floorplan_plan.json >@ stdout 2>@ stderr
source $plan_dir/outline.tcl
