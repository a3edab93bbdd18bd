# Estimates from the extraction rules

# Let the router's estimates foretell its extraction
# Sourced by the layout's wire settings. Global-route estimates with these rules found 207 slew pins over 0.7 ns on
# a routed layout whose extraction has 395, where estimates from layer values alone found 88.
set_extraction_rules_file $extraction_rules
