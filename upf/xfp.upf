# ----------------------------------------------------------------------------
# xfp.upf: power domains, supplies and isolation of xfp
# ----------------------------------------------------------------------------
upf_version 2.0

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------
create_power_domain PD_TOP -include_scope
create_power_domain PD_PF  -elements {u_automaton}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# VDD_PF is switched by the chip's power controller outside this block, so
# the block holds no power switch.
create_supply_port VDD    -direction in
create_supply_port VDD_PF -direction in
create_supply_port VSS    -direction in

create_supply_net VDD    -domain PD_TOP
create_supply_net VDD_PF -domain PD_PF
create_supply_net VSS    -domain PD_TOP
create_supply_net VSS    -domain PD_PF -reuse

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_PF -ports VDD_PF
connect_supply_net VSS    -ports VSS

set_domain_supply_net PD_TOP -primary_power_net VDD    -primary_ground_net VSS
set_domain_supply_net PD_PF  -primary_power_net VDD_PF -primary_ground_net VSS

# ----------------------------------------------------------------------------
# Power states
# ----------------------------------------------------------------------------
# Both rails run at the same voltage, given as the slow, typical and fast
# corners' supply.
add_port_state VDD    -state {ON 0.63 0.70 0.77}
add_port_state VDD_PF -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS    -state {GROUND 0.0}

create_pst xfp_power_states -supplies {VDD VDD_PF VSS}
add_pst_state BOTH_ON -pst xfp_power_states -state {ON ON  GROUND}
add_pst_state PF_OFF  -pst xfp_power_states -state {ON OFF GROUND}

# ----------------------------------------------------------------------------
# Isolation
# ----------------------------------------------------------------------------
# The clamps already stand in the RTL as xfp_clamp instances in the parent,
# one AND gate per partition output, so this strategy describes them and no
# tool is to insert cells from it. clamp_enable is high while VDD_PF is off.
set_isolation pf_outputs -domain PD_PF \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_power_net VDD \
  -isolation_ground_net VSS

set_isolation_control pf_outputs -domain PD_PF \
  -isolation_signal u_power/clamp_enable \
  -isolation_sense high \
  -location parent
