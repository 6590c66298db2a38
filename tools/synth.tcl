# Synthesis of flc with gatesyn: gatesyn tools/synth.tcl RTL_LIST SDC OUT_DIR

lassign $argv rtl_list sdc out_dir
file mkdir $out_dir
set_thread_count 4

# Slow corner libraries
# RVT and LVT only. SLVT stays out of synthesis, which keeps its share far under the 28% limit and
# leaves it to timing repair in layout.
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
}
read_lef /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Dont-use plan
# Fractional drives are barred as the platform does. Flops are kept to DFFHQN, whose scan twin SDFH
# is swapped in after the floorplan. Scan flops, latches, clock gates and flops with an asynchronous
# set or reset are never inferred.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7* SDF*_ASAP7* DHL*_ASAP7* DLL*_ASAP7* ICG*_ASAP7*
}

# Register plan
# Registers keep their RTL names, never store the complement and are not merged when they are equal
# or constant from reset, so that sign-off's RTL check and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Arrays in the RTL are flops by design (the in-flight key and page match), so the memory limit is raised past them.
set_memory_limit 65536

read_rtl -top flc {*}[split [string trim [read [open $rtl_list]]] "\n"]
read_sdc -read_dir /opt/signoff $sdc

# Build
# The stages guide the equivalence proof of this netlist and of the layout's.
synthesize -effort medium -stages $out_dir/stages
report_results
write_netlist $out_dir/flc.v
stat
