source flow/settings.tcl
read_db [setting SPARE_DB $build_dir/6_final.odb]
set block [ord::get_db_block]
set dropped 0
foreach inst [$block getInsts] {
  if {[string match $env(SPARE_DROP) [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr dropped
  }
}
puts "spare drop: $dropped cells removed"
write_db $build_dir/spare_drop.odb
