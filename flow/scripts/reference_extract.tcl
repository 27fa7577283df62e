# Reference extraction of a routed layout, for the routed stage's last
# corrections
#
# Run by the open place-and-route tool on a DEF of the layout. The flow's
# own extraction read the south strip's long clock routes up to 14.5 ps
# earlier than this extraction of the same layout (run t50, slow corner), and
# the port registers there were 15 ps later against the mean on the latter.
# Reads EXTRACT_LEFS (tech LEF first), EXTRACT_DEF, EXTRACT_VIA_OHMS (each
# cut layer's resistance, in ohms, as the platform's RC settings give it)
# and RCX_RULES; writes EXTRACT_SPEF.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance
foreach {layer ohms} $::env(EXTRACT_VIA_OHMS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "reference extraction: wrote $::env(EXTRACT_SPEF)"
