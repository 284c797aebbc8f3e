# Placement or routed view of the top

source flow/common/platform.tcl
read_asap7_lefs [list $::env(LANE_LEF)]
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set view $::env(PICTURE_VIEW)
if {$view ni {place route}} {
  error "PICTURE_VIEW is place or route, not $view"
}
set picture $::env(PICTURE_PNG)
file delete -force $picture

# Clock nets of the routed top
# The H-tree is every net on the way up from a lane's clock pin to the clk
# port. The other clock nets belong to the top's own trees.
set htree {}
set top_trees {}
if {$view eq "route"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set net [[$inst findITerm clk] getNet]
    while {$net ne "NULL" && $net ni $htree} {
      lappend htree $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set net NULL
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && $net ni $htree} {
      lappend top_trees $net
    }
  }
  foreach net [concat $htree $top_trees] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set clock_driver([[$driver getInst] getName]) 1
    }
  }
  puts "clock nets: [llength $htree] in the H-tree, [llength $top_trees] in the top's own trees"
}

proc draw_top {} {
  global block view picture htree top_trees clock_driver

  # Shapes
  # Signal routing is left out, and of the grid only M8 and M9 are shown,
  # because the straps below them would cover the strips.
  gui::set_display_controls "Nets/Signal" visible false
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      gui::set_display_controls "Layers/[$layer getName]" visible [expr {[$layer getName] in {M8 M9}}]
    }
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Blockages/Placement" visible false
  gui::set_display_controls "Misc/Regions" visible false
  gui::set_display_controls "Shape Types/Pins" visible false

  # Lanes and cells
  # The top's cells are too small at this scale to be drawn by themselves, so
  # the placement view highlights every one. The routed view shows only the
  # clock buffers, because the strips are too thin for cells and clock nets
  # at once. Highlight groups: 1 yellow, 2 teal, 5 dark green, 6 purple.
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
  # The H-tree is selected, which draws it with a wider pen than the
  # highlighted trees of the top's own registers. Those are drawn in purple,
  # so the H-tree stands out in the strip.
  foreach net $top_trees {
    gui::highlight_net [$net getName] 6
  }
  gui::clear_selections
  foreach net $htree {
    select -type Net -name [$net getName]
  }

  set die [$block getDieArea]
  set area [lmap coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $coordinate }]
  save_image -area $area -width 1400 $picture
}

# Highlights and display controls need the GUI, so the picture is drawn in a
# GUI session that closes again when draw_top returns.
gui::show draw_top false

if {![file exists $picture]} {
  error "no picture written to $picture"
}
