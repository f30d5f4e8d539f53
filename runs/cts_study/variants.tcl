# v0
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable -repair_clock_nets

# v1
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -tree_buf BUFx8_ASAP7_75t_L -sink_clustering_buffer BUFx6f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} -sink_clustering_enable -repair_clock_nets

# v2
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -tree_buf BUFx8_ASAP7_75t_L -sink_clustering_buffer BUFx6f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 -repair_clock_nets

# v3
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# v4
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { lappend gated [$net getName] }
  }
}
puts "gated nets skipped: [llength $gated]"
set_cts_config -skip_nets $gated
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# v5
source runs/cts_study/branches.tcl
build_leaf_groups 24 40 BUFx2_ASAP7_75t_L
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# v6
source runs/cts_study/branches.tcl
build_leaf_groups 32 48 BUFx2_ASAP7_75t_L
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# v7
source runs/cts_study/branches.tcl
build_leaf_groups 32 48 BUFx2_ASAP7_75t_L
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
reconnect_branches

# v8
source runs/cts_study/branches.tcl
build_leaf_groups 32 48 BUFx3_ASAP7_75t_L
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
reconnect_branches

# v9
source runs/cts_study/branches.tcl
build_leaf_groups 40 56 BUFx3_ASAP7_75t_L
root_buffer_at_pin BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -repair_clock_nets -dont_use_dummy_load
reconnect_branches

# v10
source runs/cts_study/branches.tcl
build_leaf_groups 32 48 BUFx3_ASAP7_75t_L
root_buffer_at_pin BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
reconnect_branches

# v11
source runs/cts_study/branches.tcl
set ::leaf_sizes {20 BUFx4f_ASAP7_75t_L 30 BUFx6f_ASAP7_75t_L 1e9 BUFx8_ASAP7_75t_L}
build_leaf_groups 28 44 BUFx2_ASAP7_75t_L
root_buffer_at_pin BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -repair_clock_nets -dont_use_dummy_load
reconnect_branches
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [get_clocks clk]
raise_late_branches 3 30

# v12
source runs/cts_study/branches.tcl
build_leaf_groups 40 56 BUFx3_ASAP7_75t_L
root_buffer_at_pin BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -repair_clock_nets -dont_use_dummy_load
reconnect_branches
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [get_clocks clk]
raise_late_branches 3 30

# v13
source runs/cts_study/branches.tcl
set ::block $block
build_leaf_groups 28 40 BUFx2_ASAP7_75t_L
root_buffer_at_pin BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -repair_clock_nets -dont_use_dummy_load
reconnect_branches
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [get_clocks clk]
delay_early_branches 0.5 25 10

# v14
source runs/cts_study/branches.tcl
set ::block $block
build_leaf_groups 28 40 BUFx2_ASAP7_75t_L
root_buffer_at_pin BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -repair_clock_nets -dont_use_dummy_load
reconnect_branches
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [get_clocks clk]
delay_early_branches 0.35 25 10

# v15
source runs/cts_study/branches.tcl
set ::block $block
build_leaf_groups 28 40 BUFx2_ASAP7_75t_L
root_buffer_at_pin BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -repair_clock_nets -dont_use_dummy_load
reconnect_branches
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [get_clocks clk]
delay_early_branches 0.35 25 15

# v16
source runs/cts_study/branches.tcl
set ::block $block
set ::ungated_fanout 3
build_leaf_groups 28 40 BUFx2_ASAP7_75t_L
root_buffer_at_pin BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -repair_clock_nets -dont_use_dummy_load
reconnect_branches
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [get_clocks clk]
delay_early_branches 0.35 25 15

# v17
source runs/cts_study/branches.tcl
set ::block $block
build_leaf_groups 28 40 BUFx2_ASAP7_75t_L
root_buffer_at_pin BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -repair_clock_nets -dont_use_dummy_load
reconnect_branches

# v18
source runs/cts_study/branches.tcl
set ::block $block
build_leaf_groups 28 40 BUFx2_ASAP7_75t_L
root_buffer_at_pin BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -repair_clock_nets -dont_use_dummy_load
reconnect_branches

# v19
source runs/cts_study/branches.tcl
set ::block $block
build_leaf_groups 28 40 BUFx2_ASAP7_75t_L
root_buffer_at_pin BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 50 -repair_clock_nets -dont_use_dummy_load
reconnect_branches

# v20
source runs/cts_study/branches.tcl
set ::block $block
build_leaf_groups 28 40 BUFx2_ASAP7_75t_L
root_buffer_at_pin BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 70 -repair_clock_nets -dont_use_dummy_load
reconnect_branches

# v21
source flow/clock_tree.tcl
build_branches 28 40 4 60
root_buffer_at_pin BUFx12f_ASAP7_75t_L
build_trunk 2

# v22
source flow/clock_tree.tcl
build_branches 28 40 4 60
root_buffer_at_pin BUFx12f_ASAP7_75t_L
build_trunk 3

# v23
source flow/clock_tree.tcl
source runs/cts_study/trunk.tcl
build_branches 28 40 4 60
root_buffer_at_pin BUFx12f_ASAP7_75t_L
build_trunk 2
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [get_clocks clk]
set ::branch_nets {}
delay_early_branches 0.35 25 15

# v24
source flow/clock_tree.tcl
build_branches 28 40 4 60
root_buffer_at_pin BUFx12f_ASAP7_75t_L
cut_branches
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -repair_clock_nets -dont_use_dummy_load
join_branches
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [get_clocks clk]
delay_early_branches 0.35 25 15

