# Top abstract

set build_dir $::env(TOP_BUILD)
set view_dir $::env(VIEW_DIR)
set_thread_count $::env(TOP_THREADS)
read_db $build_dir/final/wtp_top.odb

# Write the abstract
file mkdir $view_dir
write_abstract_lef $view_dir/wtp_top.lef
puts "abstract: $view_dir/wtp_top.lef"
