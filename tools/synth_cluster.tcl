# gatesyn script of the cluster: tools/synth.tcl with the crossbar's column queues kept as modules
# gatesyn tools/synth_cluster.tcl TOP OUT_DIR SDC FILE ...

# Each column queue is built in place as a module of its own, so that every one of its cells, not only its registers,
# carries the queue's instance name and the floorplan can hold the queue in one region. The netlist stays flat.
set_keep_hierarchy -in_place ge_xbar_column_queue

source tools/synth.tcl

write_netlist -flat -paths $out_dir/$top.v
