# parasitics of one corner from the routed database, with the flow's own rules
set corner $::env(EXTRACT_CORNER)
read_db $::env(EXTRACT_DB)

# the platform ships one model, so every corner takes model 0
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)

set spef $::env(EXTRACT_SPEF)
write_spef $spef.tmp
file rename -force $spef.tmp $spef
