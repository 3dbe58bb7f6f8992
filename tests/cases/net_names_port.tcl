# Bad case of flow/net_names.tcl: the first free-cluster buffer of the pixel clock mux takes the name of the port net
# ahb_irq, which the renames must leave alone, so an instance and a net still share a name
set damaged [[ord::get_db_block] findInst u_pix_clock_mux_leaf0]
if {$damaged eq "NULL"} {
  error "net_names_port: no instance u_pix_clock_mux_leaf0"
}
$damaged rename ahb_irq
