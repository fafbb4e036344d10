# The technology LEF comes from the flow platform, because the stitched DEF uses its generated vias,
# which the kit's own technology LEF lacks.
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

read_def $::env(DEF)
write_verilog $::env(NETLIST)
