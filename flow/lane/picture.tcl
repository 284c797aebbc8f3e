# Placement or routed view of the lane

source flow/common/platform.tcl
read_asap7_lefs $::env(LANE_MACRO_LEFS)
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set view $::env(PICTURE_VIEW)
if {$view ni {place route}} {
  error "PICTURE_VIEW is place or route, not $view"
}
set picture $::env(PICTURE_PNG)
file delete -force $picture

# Clock nets of the routed lane, split at the leaf buffers
set clock_trunk {}
set clock_leaves {}
if {$view eq "route"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isSequential] || [$master getType] eq "BLOCK")} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend clock_leaves $net
    } else {
      lappend clock_trunk $net
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set clock_driver([[$driver getInst] getName]) 1
    }
  }
  puts "clock nets: [llength $clock_trunk] above the leaf buffers, [llength $clock_leaves] leaf nets"
}

proc draw_lane {} {
  global block view picture clock_trunk clock_leaves clock_driver

  # Shapes
  # Signal routing is left out, and of the grid only the M5 straps are shown:
  # the M1 and M2 rails lie on every row and would cover the cells.
  gui::set_display_controls "Nets/Signal" visible false
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      gui::set_display_controls "Layers/[$layer getName]" visible [expr {[$layer getName] eq "M5"}]
    }
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Blockages/Placement" visible false
  gui::set_display_controls "Shape Types/Pins" visible false

  # Macros and cells
  # Highlight groups: 0 green, 1 yellow, 2 teal, 5 dark green, 6 purple. The
  # routed view leaves the cells grey, so the clock tree stands out.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master getType] eq "BLOCK"} {
      gui::highlight_inst $name 2
    } elseif {[info exists clock_driver($name)]} {
      gui::highlight_inst $name 1
    } elseif {$view eq "place" && [$master getType] eq "CORE"} {
      gui::highlight_inst $name [expr {[$master isSequential] ? 6 : 5}]
    }
  }

  # Clock tree
  # A selection is drawn with a wider pen than a highlight, which sets the
  # upper levels apart from the leaf nets.
  foreach net $clock_leaves {
    gui::highlight_net [$net getName] 0
  }
  gui::clear_selections
  foreach net $clock_trunk {
    select -type Net -name [$net getName]
  }

  set die [$block getDieArea]
  set area [lmap coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $coordinate }]
  save_image -area $area -width 300 $picture
}

# Highlights and display controls need the GUI, so the picture is drawn in a
# GUI session that closes again when draw_lane returns.
gui::show draw_lane false

if {![file exists $picture]} {
  error "no picture written to $picture"
}
