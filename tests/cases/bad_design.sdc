source constraints/gulbene_tm.func.sdc

# CONSTRAINT ON NOTHING

# A false path from a register that the design does not have.
set_false_path -from [get_cells no_such_register]
