source flow/common.tcl
source flow/corners.tcl
load_corners $::env(INPUT)

# EXTRACTION

# Each corner takes the kit's own rules: maximum RC at the slow corner and minimum RC at the fast one.
foreach corner $corners {
    extract_parasitics -ext_model_file [rc_rules $corner]
    write_spef $::env(SPEF_STEM).$corner.spef
}
