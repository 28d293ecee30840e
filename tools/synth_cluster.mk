# Cluster synthesis with gatesyn: tools/synth.tcl behind a script that keeps the crossbar's column queues as modules

CLUSTER_SYNTH_SCRIPT := tools/synth_cluster.tcl

# $(call synthesize_cluster,TOP,OUT_DIR,SDC,FILES,BLACK_BOXES,BLACK_BOX_LIBERTY)
synthesize_cluster = $(subst tools/synth.tcl,$(CLUSTER_SYNTH_SCRIPT),$(synthesize))
