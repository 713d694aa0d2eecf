# Writes the DEF of a flow database for the layout picture: openroad scripts/write_def.tcl with ODB and DEF set.
read_db $::env(ODB)
write_def $::env(DEF)
