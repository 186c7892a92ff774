# ============================================================================
# net_names.tcl : nets that share an instance's name renamed
# ============================================================================

# SPEF names a net's inner nodes NET:N, and a reader takes that for pin N of
# an instance of the same name, so those nodes lose their parasitics. The
# engine clock branch of run top-branch named its nets after their drivers.
# The branch now names them apart, so this finds nothing in a new run.
read_db $::env(ROUTED_ODB)

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}

utl::info FLW 959 "$renamed nets renamed apart from their instances"
if {$renamed > 0} {
  write_db $::env(ROUTED_ODB)
}
