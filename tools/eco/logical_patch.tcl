# laypnr's functional ECO: the linked base takes on the changed netlist, with
# its own solver pairing the nets that stay equal
update_netlist $::patch_netlist
set ::patch_applied 1
