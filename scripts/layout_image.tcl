source [file join [file dirname [info script]] .. flow settings setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Signal layers and cells only; the power mesh would cover the picture.
set options [list {Layers/*} false {Nets/Power} false {Nets/Ground} false {Instances/*} true]
foreach layer $::env(IMAGE_LAYERS) { lappend options "Layers/$layer" true }
set words {}
foreach {name value} $options { lappend words -display_option [list $name $value] }
save_image {*}$words -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
