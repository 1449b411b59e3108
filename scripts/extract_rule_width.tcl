# Extraction with a changed rule width

# Read the layout
read_db $::env(LAYOUT_ODB)
set tech [ord::get_db_tech]
set block [ord::get_db_block]

# Set the rule's width on its wide layers
set rule [$block findNonDefaultRule $::env(RULE)]
if {$rule eq "NULL"} { error "extract: no rule $::env(RULE)" }
foreach name {M6 M7} {
    set layer_rule [$rule getLayerRule [$tech findLayer $name]]
    puts "extract: $::env(RULE) $name width [$layer_rule getWidth] nm set to $::env(RULE_WIDTH) nm"
    $layer_rule setWidth $::env(RULE_WIDTH)
}

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
puts "extract: wrote $::env(SPEF)"
