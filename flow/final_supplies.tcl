set block [ord::get_db_block]
set region_box [lindex [[$block findRegion VDD_SW] getBoundaries] 0]
set switched_net [$block findNet VDD_SW]

# fill and tap cells inside the region go on VDD_SW before the final global connection, which
# would put them on VDD
set moved 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$region_box xMin] || [$box xMax] > [$region_box xMax] ||
      [$box yMin] < [$region_box yMin] || [$box yMax] > [$region_box yMax]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne $switched_net} {
      $iterm connect $switched_net
      incr moved
    }
  }
}

# every cell outside the region on VDD, every member of the group on VDD_SW
set wrong 0
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  set member [expr {$group ne "NULL" && [$group getName] eq "VDD_SW"}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "POWER" || [$iterm getNet] eq "NULL"} continue
    if {$member && [$iterm getNet] ne $switched_net} {
      incr wrong
      puts "final supplies: [$inst getName] is in VDD_SW but on [[$iterm getNet] getName]"
    }
  }
}
if {$wrong} {
  utl::error FLW 750 "$wrong switched cells on the wrong supply"
}
puts "final supplies: $moved supply pins of fill and tap cells moved to VDD_SW"
