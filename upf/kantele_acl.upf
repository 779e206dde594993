# Kantele-ACL power intent
upf_version 2.1
set_design_top kantele_acl

# Domains
create_power_domain PD_AON
create_power_domain PD_SLICE -elements {u_slice0 u_slice1 u_slice2 u_slice3}

# Supply ports
# VDD_SLICE is switched by the board regulator under pwr_slice_en, so the
# block has no power switch and the port itself carries the off state.
create_supply_port VDD -domain PD_AON
create_supply_port VDD_SLICE -domain PD_AON
create_supply_port VSS -domain PD_AON

# Supply nets
create_supply_net VDD -domain PD_AON
create_supply_net VDD_SLICE -domain PD_AON
create_supply_net VDD_SLICE -domain PD_SLICE -reuse
create_supply_net VSS -domain PD_AON
create_supply_net VSS -domain PD_SLICE -reuse
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SLICE -ports VDD_SLICE
connect_supply_net VSS -ports VSS
connect_supply_net VDD_SLICE -ports {u_slice0/VDD u_slice1/VDD u_slice2/VDD u_slice3/VDD}
connect_supply_net VSS -ports {u_slice0/VSS u_slice1/VSS u_slice2/VSS u_slice3/VSS}
set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SLICE -primary_power_net VDD_SLICE -primary_ground_net VSS

# Supply states
add_port_state VDD -state {ON 0.70}
add_port_state VDD_SLICE -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {ON 0.00}
create_pst kantele_acl_pst -supplies {VDD VDD_SLICE VSS}
add_pst_state func -pst kantele_acl_pst -state {ON ON ON}
add_pst_state func_off -pst kantele_acl_pst -state {ON OFF ON}

# Isolation of the slice outputs
# The clamps are AND gates in the RTL (iso_clamp, one per slice) on the
# always-on side, so each strategy describes them and no cell is inserted.
# Their supply is the parent's primary one, VDD and VSS. Each slice's clamps
# take slice_iso_n[N], the top net driven by that slice's copy of the power
# controller's isolation register (gen_slice[N].u_iso_enable).
set_isolation iso_slice0 -domain PD_SLICE \
  -elements {u_slice0} \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_signal {slice_iso_n[0]} -isolation_sense low \
  -location parent
use_interface_cell iso_slice0_and -domain PD_SLICE -strategy iso_slice0 -lib_cells {AND2x2_ASAP7_75t_R}

set_isolation iso_slice1 -domain PD_SLICE \
  -elements {u_slice1} \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_signal {slice_iso_n[1]} -isolation_sense low \
  -location parent
use_interface_cell iso_slice1_and -domain PD_SLICE -strategy iso_slice1 -lib_cells {AND2x2_ASAP7_75t_R}

set_isolation iso_slice2 -domain PD_SLICE \
  -elements {u_slice2} \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_signal {slice_iso_n[2]} -isolation_sense low \
  -location parent
use_interface_cell iso_slice2_and -domain PD_SLICE -strategy iso_slice2 -lib_cells {AND2x2_ASAP7_75t_R}

set_isolation iso_slice3 -domain PD_SLICE \
  -elements {u_slice3} \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_signal {slice_iso_n[3]} -isolation_sense low \
  -location parent
use_interface_cell iso_slice3_and -domain PD_SLICE -strategy iso_slice3 -lib_cells {AND2x2_ASAP7_75t_R}

# Isolation of the slice scan outputs
# The chain tails bypass iso_clamp and meet the scan_mode AND gates of
# u_scan_out instead, which hold scan_out low in every functional mode.
set_isolation iso_slice_scan -domain PD_SLICE \
  -elements {u_slice0/scan_out u_slice1/scan_out u_slice2/scan_out u_slice3/scan_out} \
  -clamp_value 0 \
  -isolation_signal scan_mode -isolation_sense low \
  -location parent
use_interface_cell iso_slice_scan_and -domain PD_SLICE -strategy iso_slice_scan -lib_cells {AND2x2_ASAP7_75t_R}
