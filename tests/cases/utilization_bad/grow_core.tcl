# Core grown by a fifth with extra rows

source [file join [file dirname [info script]] .. .. .. checks common.tcl]

set def_file [setting LAYOUT_DEF [file join $repo_dir build pnr final.def]]
set bad_def $::env(BAD_DEF)

read_lefs
read_def $def_file
set block [ord::get_db_block]

# Find the top row
set top {}
foreach row [$block getRows] {
  if {$top eq {} || [[$row getBBox] yMin] > [[$top getBBox] yMin]} {
    set top $row
  }
}

# Stack copies of it upwards until the core is a fifth taller
set site [$top getSite]
set height [$site getHeight]
set extra [expr {int(0.2 * [[$block getCoreArea] dy] / $height)}]
lassign [$top getOrigin] x y
set flipped [expr {[$top getOrient] eq "R0" ? "MX" : "R0"}]
for {set index 1} {$index <= $extra} {incr index} {
  set orient [expr {$index % 2 ? $flipped : [$top getOrient]}]
  odb::dbRow_create $block extra_row_$index $site $x [expr {$y + $index * $height}] $orient HORIZONTAL \
    [$top getSiteCount] [$top getSpacing]
}
set die [$block getDieArea]
set grown [odb::Rect]
$grown init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + ($extra + 1) * $height}]
$block setDieArea $grown
puts "added $extra rows above the core"
write_def $bad_def
puts "wrote $bad_def"
