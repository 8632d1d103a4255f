# Extraction of a level's DEF by the layout flow's own engine, for the fill's question
#
# FILL_LEFS, FILL_DEF, FILL_RULES (extraction rules) and FILL_SPEF

foreach lef $::env(FILL_LEFS) {
    read_lef $lef
}
read_def $::env(FILL_DEF)
puts "fill: [llength [[ord::get_db_block] getFills]] pieces in the database"
extract_parasitics -ext_model_file $::env(FILL_RULES)
write_spef $::env(FILL_SPEF)
