# Port budgets follow the built tree, so the constraints are read again
# before repair. Each deep half's macros hang on their clock gate, which sits
# on the register tree like any other sink.
set ::clock_tree_built 1
source $::env(TILE_SDC)

# The ring stage decodes its word and reads the addressed register in the
# cycle in which the word arrives at the pin. Read data registers that miss
# setup on the built tree take their clock one buffer later. Only those move,
# since they also launch the ring's output pins and must stay within 50 ps of
# the mean clock arrival.
estimate_parasitics -placement
set leaf_nets {}
foreach register [get_cells -quiet {u_config.config_out_data*}] {
  set data [get_pins -of_objects $register -filter "name == D"]
  if {[get_property $data slack_max] >= 0} {
    continue
  }
  set pin [get_pins -of_objects $register -filter "name == CLK"]
  dict lappend leaf_nets [get_name [get_nets -of_objects $pin]] $pin
}
set count 0
dict for {net pins} $leaf_nets {
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $pins \
    -buffer_name ring_read_clock_$count -net_name ring_read_clock_$count
  incr count
}

estimate_parasitics -placement
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
