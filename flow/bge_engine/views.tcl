# tile views, or the kit's fakeram views for the memories
proc tile_view {suffix} {
  global tile
  file join $tile(views) $tile(name)$suffix
}

proc macro_lefs {} {
  global kit
  set files {}
  foreach name $kit(macros) {
    lappend files [kit_path lef $name.lef]
  }
  lappend files [tile_view .lef]
}

# The fakeram views exist at one corner only and serve every corner.
proc macro_libraries {{corner ""}} {
  global kit
  if {$corner eq ""} {
    set corner $kit(corner)
  }
  set files {}
  foreach name $kit(macros) {
    lappend files [kit_path lib NLDM $name.lib]
  }
  set view [tile_view _[string tolower $corner].lib]
  if {[file exists $view]} {
    lappend files $view
  }
  return $files
}

proc read_macros {} {
  foreach file [macro_lefs] {
    if {![file exists $file]} {
      error "$file is missing: the tile's abstract comes from its own flow, or TILE_VIEWS names a stand-in"
    }
    read_lef $file
  }
  read_macro_libraries
}

proc read_macro_libraries {} {
  foreach file [macro_libraries] {
    read_liberty $file
  }
}

# macro views at each corner of a session, as {name kit_corner ...}
proc read_macro_corners {corners} {
  dict for {name corner} $corners {
    foreach file [macro_libraries $corner] {
      read_liberty -corner $name $file
    }
  }
}

# The viewer leaves out cells under a few pixels, so the picture is drawn large and then scaled down.
proc save_picture {file args} {
  set large [file rootname $file]_large.png
  save_image -resolution 0.12 {*}$args $large
  exec convert $large -resize 600x600 -colors 64 -strip $file
  file delete $large
}

# display options that hide every layer in the list
proc hidden_layers {names} {
  set options {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [matches_any $names [$layer getName]]} {
      lappend options -display_option [list Layers/[$layer getName] false]
    }
  }
  return $options
}
