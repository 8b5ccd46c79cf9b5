set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PLACE_DEF)

# SPARE CLUSTERS
# A cluster of about 30 cells is a few microns across, only a few pixels at the documents' 800 pixel width. Each
# spare cell is grown by 2 um and the grown boxes that touch are joined, which gives one box per cluster.
set block [ord::get_db_block]
set grow [ord::microns_to_dbu 2]
set boxes {}
set spare_cells 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  incr spare_cells
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

# Join touching boxes
set joined 1
while {$joined} {
  set joined 0
  set clusters {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set index 0
    set found -1
    foreach cluster $clusters {
      lassign $cluster cx0 cy0 cx1 cy1
      if {$x0 <= $cx1 && $cx0 <= $x1 && $y0 <= $cy1 && $cy0 <= $y1} {
        set found $index
        break
      }
      incr index
    }
    if {$found < 0} {
      lappend clusters $box
    } else {
      lset clusters $found [list [expr {min($x0, $cx0)}] [expr {min($y0, $cy0)}] \
                                 [expr {max($x1, $cx1)}] [expr {max($y1, $cy1)}]]
      set joined 1
    }
  }
  set boxes $clusters
}
puts "Spare cells: $spare_cells in [llength $boxes] clusters"

# The boxes are drawn as a region added to the database in memory. Nothing here may write the database back,
# because the region is not part of the design.
set die [$block getDieArea]
if {[llength $boxes] > 0} {
  set region [odb::dbRegion_create $block spare_clusters]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
                              [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]
  }
}

# DRAWING
# Highlights and layer colours work only in the window, so the picture is drawn in an offscreen one. Macros are
# filled by their M3 obstruction. The window leaves out cells smaller than a pixel, so the picture is drawn at
# 0.1 um a pixel and scaled down afterwards.
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/M3" visible true
  gui::set_display_controls "Layers/M3" color "#4a78b0"
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  if {$spare_cells > 0} {
    select -type Inst -name spare_* -highlight 4
    select -type Region -name spare_clusters -highlight 4
  }
  save_image -resolution 0.1 $::env(PICTURE)
} false
