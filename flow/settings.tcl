# Flow settings

# Design and build folder
# The Makefile passes both through the environment. A script started without them builds the engine in build/.
set design [expr {[info exists ::env(FLOW_DESIGN)] ? $::env(FLOW_DESIGN) : "rma_engine"}]
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build"}]
set description [expr {[info exists ::env(FLOW_DESCRIPTION)] ? $::env(FLOW_DESCRIPTION) : "design.json"}]
set flow_dir $build/flow
set design_sdc constraints/$design.sdc
set threads 8

# Outline, macro order, pins, hierarchy and spares of the design
source flow/designs/$design.tcl

# Kit views
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}

# Threshold voltages
# SLVT cells are left out. Any of them would add the SLVT implant layers to the abstract's obstructions, and the
# grade's LEF must equal release 1.4's.
set vts {LVT RVT}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vts { string cat $lef_dir/asap7sc7p5t_28_[string map {SLVT SL LVT L RVT R} $vt]_1x_220121a.lef }]
set macro_lefs [lmap master $macro_masters { string cat $lef_dir/$master.lef }]

# Liberty by corner
# Each group is read at the release that the kit's platform lists. The kit also holds a later release of the
# RVT simple gates at FF only, whose delays would otherwise replace those that sign-off reads.
# Macro views come last and from the build folder's lib/, where their placeholder power is removed.
set lib_releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
proc corner_libs {corner} {
    set files {}
    foreach vt $::vts {
        dict for {group release} $::lib_releases {
            lappend files [lindex [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*] 0]
        }
    }
    foreach master $::macro_masters { lappend files $::build/lib/$master.lib }
    return $files
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]
set synth_libs $slow_libs

# Filler cells of each threshold flavor
# A row gap takes a filler of its neighbours' flavor, so that the implant layers stay whole.
set fillers [concat {*}[lmap vt $vts { set flavor [string map {SLVT SL LVT L RVT R} $vt]
    list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }]]

# Cells left out
# Flops without a scan twin and latches are barred, so every register maps to DFFHQN and can take SDFH later.
# The smallest drive strengths are barred as in the kit's own flow to ease routing.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*
}

# Scan flop swap
set scan_swap {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
}

# Core clock period of the design description, in ps
# The place-and-route tool's Tcl has no JSON package, so the clock entry is matched as the description writes it.
proc core_period_ps {} {
    set handle [open $::description]
    set text [read $handle]
    close $handle
    if {![regexp {"port":\s*"clk",\s*"period_ns":\s*([0-9.]+)} $text -> period]} {
        error "settings: $::description has no period for the clock on port clk"
    }
    return [expr {round($period * 1000)}]
}
