# The cell views are the flow platform's, as in the flow and in sign-off.
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set model RM_IHPSG13_1P_64x64_c2_bm_bist

# LIBRARIES
# The typical corner, where sign-off limits the clock slew, is loaded only on
# request (DCA_TYPICAL=1).
set ::dca_typical [expr {[info exists ::env(DCA_TYPICAL)] && $::env(DCA_TYPICAL)}]
define_corners slow fast {*}[expr {$::dca_typical ? "typ" : ""}]
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $pdk/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner slow $pdk/sg13g2_sram/lib/${model}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $pdk/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
read_liberty -corner fast $pdk/sg13g2_sram/lib/${model}_fast_1p32V_m55C.lib
if {$::dca_typical} {
  read_liberty -corner typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -corner typ $pdk/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
  read_liberty -corner typ $pdk/sg13g2_sram/lib/${model}_typ_1p20V_25C.lib
}

# DESIGN
read_db $::env(DCA_ODB)
source [expr {[info exists ::env(DCA_RC)] ? $::env(DCA_RC) : [file join [file dirname [info script]] ../flow/scripts/parasitics.tcl]}]
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
read_sdc $::env(DCA_SDC)
switch $::env(DCA_PARASITICS) {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default {
    # A folder holds sign-off's extraction, one SPEF for each corner.
    if {[file isdirectory $::env(DCA_PARASITICS)]} {
      read_spef -corner slow $::env(DCA_PARASITICS)/slow_1p08V_125C.spef
      read_spef -corner fast $::env(DCA_PARASITICS)/fast_1p32V_m40C.spef
      if {$::dca_typical} {
        read_spef -corner typ $::env(DCA_PARASITICS)/typ_1p20V_25C.spef
      }
    } else {
      read_spef $::env(DCA_PARASITICS)
    }
  }
}

# ACCUMULATE LOOP
# f1 of every lane (named after its output, total), of the count and of the
# frame error bit: three 32-bit sums, two 22-bit sums, 12 bits of n and 1.
set ::dca_loop_endpoints {u_moment_bank.*_lane.total*/D u_moment_bank.*_lane.f1*/D u_moment_bank.count_f1*/D u_moment_bank.taint_f1*/D}
set ::dca_loop_bits 153
