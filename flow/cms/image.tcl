# DEF of the placed top and the list of its LEFs, for the layout picture

read_db $::env(IMAGE_DB)
write_def $::env(IMAGE_DEF)
set lefs [open $::env(IMAGE_DEF).lefs w]
puts $lefs [join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] "\n"]
close $lefs
