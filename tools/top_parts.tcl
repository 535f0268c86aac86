# The router buffers nets into and over hardened blocks against crosstalk, which no limit of the top asks for.
# The setting is kept in the database, so it is made once, before the first placement.
set_signoff_parts -noise_cures 0
set_signoff_parts
