# The layout tool buffers every net into or over a hardened block for crosstalk, which no limit of
# the specification asks for. At the top that put 24,600 buffers into the south band after global
# routing, so those cures are turned off; the part is kept in the database from here on.
set_signoff_parts -noise_cures 0
