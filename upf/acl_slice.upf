# acl_slice power intent
upf_version 2.1
set_design_top acl_slice

# Domain
create_power_domain PD_SLICE

# Supplies
# The slice has no isolation or switch of its own. Its outputs are clamped
# in the parent, and its rail is switched on the board. The parent joins
# the VDD port to its switched rail VDD_SLICE.
create_supply_port VDD -domain PD_SLICE
create_supply_port VSS -domain PD_SLICE
create_supply_net VDD -domain PD_SLICE
create_supply_net VSS -domain PD_SLICE
connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_SLICE -primary_power_net VDD -primary_ground_net VSS

# Supply states
add_port_state VDD -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {ON 0.00}
