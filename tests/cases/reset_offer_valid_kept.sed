# expect: unknown control outputs
# The release unit's offer register loses its reset, so rel_valid stays unknown
/^ *offer_valid <= 1'b0;$/d
