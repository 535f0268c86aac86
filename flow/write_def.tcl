# The final database still holds the routing obstructions (the M6 bands) that the flow's own final DEF leaves
# out, so the hand-off DEF is written from it.
read_db $::env(DEF_DB)
write_def $::env(DEF_OUT)
