# the clock check's session at one corner, sourced with database, sdc, root and fail set
set corner $::env(ERAT_CLOCK_CORNER)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$root/build/platform/asap7_7m"}]
set kit [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/asap7" : "/opt/orfs/flow/platforms/asap7"}]
set tag [dict get {slow SS fast FF} $corner]
if {[catch {read_db $database} message]} { fail "read_db: $message" }
set block [ord::get_db_block]

set flavors {}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} { dict set flavors $flavor 1 }
}
foreach flavor [dict keys $flavors] {
    set vt [dict get {R RVT L LVT SL SLVT} $flavor]
    foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
        if {[catch {read_liberty $platform/lib/NLDM/asap7sc7p5t_$name} message]} { fail "read_liberty $name: $message" }
    }
}
foreach macro {fakeram7_256x256 fakeram_256x64} {
    if {[catch {read_liberty $kit/lib/NLDM/$macro.lib} message]} { fail "read_liberty $macro: $message" }
}
if {[catch {read_sdc $sdc} message]} { fail "read_sdc: $message" }

# The figures describe the tree itself, so the SDC's derates are removed.
unset_timing_derate
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# parasitics
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists ::env(ERAT_SPEF)]} {
    if {[catch {read_spef $::env(ERAT_SPEF)} message]} { fail "read_spef: $message" }
} elseif {$routed} {
    set work [expr {[info exists ::env(ERAT_WORK)] ? $::env(ERAT_WORK) : "$root/build/checks"}]
    set spef [file normalize "$work/clock_tree_$corner.spef"]
    file mkdir [file dirname $spef]
    if {[catch {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
    } message]} { fail "extraction: $message" }
} elseif {[info exists ::env(ERAT_CLOCK_ESTIMATE)] && $::env(ERAT_CLOCK_ESTIMATE) eq "global_routing"} {
    # after global route the wires are estimated on their routes, with the
    # platform's layer RC
    if {[catch {estimate_parasitics -global_routing} message]} { fail "estimate_parasitics: $message" }
} else {
    # before routing the clock wires are estimated as M5, as the flow's
    # tree stage does, because the platform's default clock wire
    # (51 ohm/um) is about three times M5's resistance
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
