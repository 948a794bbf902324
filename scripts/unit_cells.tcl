read_db $::env(UNIT_ODB)
set block [ord::get_db_block]
proc unit_name {name} {
  set name [string trimleft $name "\\"]
  if {[regexp {^(u_[a-z_]+)[./]} $name -> unit]} { return $unit }
  if {[regexp {^(p[1-5]_|phy_dfi|cs_n|command_p|wrdata_p)} $name]} { return u_pipe }
  return ""
}
set known {}
foreach inst [$block getInsts] { set u [unit_name [$inst getName]]; if {$u ne ""} { dict set known $inst $u } }
proc find_unit {inst depth} {
  global known
  if {[dict exists $known $inst]} { return [dict get $known $inst] }
  if {$depth > 8} { return "" }
  foreach it [$inst getITerms] {
    if {![$it isOutputSignal]} continue
    set net [$it getNet]; if {$net eq "NULL"} continue
    set nu [unit_name [$net getName]]; if {$nu ne ""} { return $nu }
    foreach s [$net getITerms] {
      if {[$s isOutputSignal]} continue
      set u [find_unit [$s getInst] [expr {$depth+1}]]
      if {$u ne ""} { return $u }
    }
  }
  return ""
}
set counts {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock]} continue
  set mn [$m getName]
  if {[string match TAPCELL* $mn] || [string match FILL* $mn] || [string match DECAP* $mn]} continue
  set u [find_unit $inst 0]
  if {$u eq ""} { set u unassigned }
  dict set known $inst $u
  dict incr counts $u
}
set total 0
foreach u [lsort [dict keys $counts]] { puts [format "unit %-18s %7d" $u [dict get $counts $u]]; incr total [dict get $counts $u] }
puts "total $total"
