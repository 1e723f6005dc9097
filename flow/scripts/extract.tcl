# Usage: openroad -exit -no_init flow/scripts/extract.tcl, with DCA_EXTRACT_ODB
# a routed database and DCA_EXTRACT_SPEF the SPEF to write.
read_db $::env(DCA_EXTRACT_ODB)

# Sign-off extracts with the via resistances of the technology LEF, whatever
# an earlier stage left in the database.
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {name ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(DCA_EXTRACT_SPEF)
