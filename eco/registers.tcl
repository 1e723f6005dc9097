# Usage: openroad -exit -no_init eco/registers.tcl, with ECO_BASE the base's
# final database and ECO_BASE_REGISTERS the list to write.
read_db $::env(ECO_BASE)
set out [open $::env(ECO_BASE_REGISTERS) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ([string match sg13g2_*df* [$master getName]] || [string match sg13g2_*gcp* [$master getName]]
      || [string match sg13g2_dl?r* [$master getName]])} {
    puts $out [$inst getName]
  }
}
close $out
