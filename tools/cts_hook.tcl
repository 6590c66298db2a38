# Clock tree command of the layout tool, sourced by flow/cts.tcl

# The layout tool's tree builder spends skew on timing unless -max_skew bounds
# it, and that option is its own.
proc build_clock_tree {root_buffer buffers max_skew} {
    clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew
}
