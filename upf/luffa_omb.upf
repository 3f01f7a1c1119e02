upf_version 3.0

set upf_dir [file dirname [info script]]

# OpenROAD's read_upf sources a file as Tcl and stops at its first command outside the reader's
# subset (upf_version here). The standard commands stay, because the chip's tools need them.
load_upf $upf_dir/luffa_omb_constraint.upf
load_upf $upf_dir/luffa_omb_config.upf
load_upf $upf_dir/luffa_omb_impl.upf
