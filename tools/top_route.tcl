# The layout tool buffers every net into or over a hardened block for crosstalk, which no limit of
# the specification asks for. At the top that put 24,600 buffers into the south band after global
# routing, so those cures are turned off; the part is kept in the database from here on.
set_signoff_parts -noise_cures 0

# Estimates on global routes come from the extraction rules. The platform's per-layer values take
# no account of the clock nets' wider and wider-spaced wires, so they put the tree's latency and
# the skew between its branches too high, and hold repair after global routing would pad paths
# for skew that extraction does not find.
set_extraction_rules_file -flow $::env(RCX_RULES)
