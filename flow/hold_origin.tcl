# Origin marks of the hold buffers, for scripts/check_cells.py

# The resizer names a hold buffer hold<N> behind a module path, mostly that of
# its loads (u_ingress/hold130767), and its RSZ-0032 count covers only its
# last pass: run route-7's tree stage reported 6,260 of the 10,503 it
# inserted in two passes. Each unmarked hold buffer therefore gets the stage
# that inserted it as the property hold_origin, which stays with the instance
# through resizing and renaming, and the block keeps the number marked in
# each stage (hold_buffers_<stage>). Call this right after the stage's repair,
# so that no later step can rename a buffer before it is marked.
proc tag_hold_buffers { stage } {
  set block [ord::get_db_block]
  set tagged 0
  foreach inst [$block getInsts] {
    if { ![regexp {(^|/)hold\d+$} [$inst getName]] } {
      continue
    }
    # A second create on the same name appends to the value
    if { [odb::dbStringProperty_find $inst hold_origin] ne "NULL" } {
      continue
    }
    odb::dbStringProperty_create $inst hold_origin $stage
    incr tagged
  }

  # The ECO can run more than once on a database
  set total [odb::dbIntProperty_find $block hold_buffers_$stage]
  if { $total eq "NULL" } {
    odb::dbIntProperty_create $block hold_buffers_$stage $tagged
  } else {
    $total setValue [expr { [$total getValue] + $tagged }]
  }
  utl::info FLW 985 "Marked $tagged hold buffers as inserted by the $stage stage."
}
