# the product's settings, for its libraries and macros
# a view's constraints must stand alone, because its user has no FLOW_GRADE and none of these values, so a check
# reads them after forget_product_settings
set product_settings [expr {[info exists ::env(FLOW_GRADE)] ? $::env(FLOW_GRADE) : ""}]
unset -nocomplain ::env(FLOW_GRADE)
source flow/settings.tcl

set base_values [dict create]
foreach name [info globals] {
    if {![array exists ::$name] && $name ni {base_values name}} {
        dict set base_values $name [set ::$name]
    }
}
set base_globals [info globals]
if {$product_settings ne ""} {
    source $product_settings
}
set product_globals [lmap name [info globals] {expr {$name in $base_globals ? [continue] : $name}}]

proc forget_product_settings {} {
    foreach name $::product_globals {
        unset -nocomplain ::$name
    }
    dict for {name value} $::base_values {
        set ::$name $value
    }
}

proc restore_product_environment {} {
    if {$::product_settings ne ""} {
        set ::env(FLOW_GRADE) $::product_settings
    }
}
