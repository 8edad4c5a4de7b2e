# Spare cell insertion

read_db $::env(SPARE_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Remove the fill
remove_fillers

# Place each spare where the placement table puts it
set table [open $::env(SPARE_TABLE)]
set clusters [dict create]
set count 0
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lassign [split $line "\t"] name master_name x y orient cluster
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "$name is already in the layout"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend clusters $cluster $inst
  incr count
}
close $table
puts "spares: placed $count cells in [dict size $clusters] clusters"

# Tie every input of a cluster to its tie-low cell
set tied 0
dict for {cluster insts} $clusters {
  set net [odb::dbNet_create $block "spare_${cluster}_tielo"]
  $net setSigType SIGNAL
  set tie [$block findInst "spare_${cluster}_tielo_1"]
  if {$tie eq "NULL"} {
    error "cluster $cluster has no tie-low cell"
  }
  [$tie findITerm L] connect $net
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        $iterm connect $net
        incr tied
      }
    }
  }
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  $net setDoNotTouch 1
}
puts "spares: tied $tied inputs to [dict size $clusters] tie-low nets"

# Join the supply pins and check the rows
global_connect
check_placement -verbose

write_def $::env(SPARE_OUT_DEF)
write_db $::env(SPARE_OUT_DB)
