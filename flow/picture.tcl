foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc component_names {def} {
  set names [dict create]
  set file [open $def]
  while {[gets $file line] >= 0 && ![string match "COMPONENTS *" $line]} {}
  while {[gets $file line] >= 0 && ![string match "END COMPONENTS*" $line]} {
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      dict set names $name 1
    }
  }
  close $file
  return $names
}

# cells, macros and regions; wires only where asked, and then without the power straps above M7
set hidden {}
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(PICTURE_WIRES)]} {
  set layers {M8 M9 V7 V8}
} elseif {[info exists ::env(PICTURE_PINS)]} {
  # the pins are drawn on their layers, so the wires are hidden by shape and net type instead
  set layers {}
  lappend hidden "Shape Types/Routing/*" Nets/Power Nets/Ground
}
foreach layer $layers {
  lappend hidden Layers/$layer
}
if {[info exists ::env(PICTURE_NO_FILL)]} {
  lappend hidden "Instances/Physical/Fill cell"
}
if {[info exists ::env(PICTURE_NO_POWER)]} {
  lappend hidden Nets/Power Nets/Ground
}

set block [ord::get_db_block]
set region_color [setting PICTURE_REGION_COLOR ""]
set wire_color [setting PICTURE_WIRE_COLOR ""]
set labels [setting PICTURE_LABELS {}]
set options [list -resolution [setting PICTURE_RESOLUTION 0.2]]
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
}

# cells that the base layout lacks, fill apart, and their signal nets
set new_cells {}
set new_nets [dict create]
if {[info exists ::env(PICTURE_BASE_DEF)]} {
  set base [component_names $::env(PICTURE_BASE_DEF)]
  if {[dict size $base] == 0} {
    error "picture: no components in $::env(PICTURE_BASE_DEF)"
  }
  foreach inst [$block getInsts] {
    if {![dict exists $base [$inst getName]] && ![[$inst getMaster] isFiller]} {
      lappend new_cells [$inst getName]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set new_nets [$net getName] 1
        }
      }
    }
  }
  if {$new_cells eq {}} {
    error "picture: no cell of $::env(PICTURE_DEF) is new against $::env(PICTURE_BASE_DEF)"
  }
  puts "picture: [llength $new_cells] new cells on [dict size $new_nets] nets"
}

# Highlight group 1 is yellow and group 4 red.
gui::show {
  foreach control $hidden {
    gui::set_display_controls $control visible false
  }

  if {$wire_color ne ""} {
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] in {ROUTING CUT}} {
        gui::set_display_controls Layers/[$layer getName] color $wire_color
      }
    }
  }

  # regions and the cells of their groups
  if {$region_color ne ""} {
    gui::set_display_controls Misc/Regions color $region_color
    foreach group [$block getGroups] {
      foreach inst [$group getInsts] {
        if {![[$inst getMaster] isFiller]} {
          gui::highlight_inst [$inst getName] 1
        }
      }
    }
  }

  foreach name $new_cells {
    gui::highlight_inst $name 4
  }
  if {[info exists ::env(PICTURE_NEW_NETS)]} {
    foreach name [dict keys $new_nets] {
      gui::highlight_net $name 1
    }
  }

  foreach label $labels {
    lassign $label x y text
    gui::add_label $x $y $text center white 14
  }

  save_image {*}$options $::env(PICTURE)
  gui::hide
} false
