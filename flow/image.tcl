# Picture of the placed level, without supply straps, taps and cell pins
read_db $::env(STAGE_IN)

set hidden {Nets/Power Nets/Ground Instances/Physical/Welltap Instances/Physical/Endcap
  Layers/M1 Layers/M2 Layers/M3 Layers/M4}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(STAGE_OUT)
