# Metal-only change, last step: the spliced DEF becomes the database of the ECO's flow variant

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)
check_wiring
write_db $::env(ODB_OUT)
