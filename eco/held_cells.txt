# HELD (STAT_FLAGS bit 1) ON THE DATABASE OF RELEASE 1.1
#
# One line a cell: name, master, the cell of release 1.1 that it is placed beside, then
# PIN=NET. A net written as CELL/PIN is the net on that pin in the database of release 1.1,
# read before any edit. Any other net name is a new net. A rewire line moves an existing pin
# to a new net. Scan inputs are stitched by the stage and are not listed.
#
# The cells map the statements of eco/rtl.patch one by one onto kit cells, as synthesis maps
# them: every flip-flop keeps its next state on D and gives the inverted state on QN, so a
# register of release 1.1 is read here from its QN pin. The flip-flops carry the names that
# synthesis gives the new registers of the patched RTL. The result is proved equal to the
# patched RTL by sign-off's equivalence checks.
#
# Gates named _NNNNNN_ are cells of the release 1.1 netlist: _092359_ is the AO32 in front of
# status_data[32], and _113421_ the AO32 in front of the ring's stat_loaded. Their select
# inputs are taken for the new bit of each copy.

# FIRST READY SINCE THE CORE RESET
# ready_seen <= !core_reset & (ready_seen | ready_sampled)
u_sequencer.ready_seen$_SDFF_PP0_ SDFHx1_ASAP7_75t_L u_sequencer.ready_sampled$_SDFF_PP0_ CLK=u_sequencer.ready_sampled$_SDFF_PP0_/CLK SE=u_sequencer.ready_sampled$_SDFF_PP0_/SE D=held_ready_seen_next QN=held_ready_seen_n
eco_ready_seen_any NAND2x1_ASAP7_75t_L u_sequencer.ready_sampled$_SDFF_PP0_ A=held_ready_seen_n B=u_sequencer.ready_sampled$_SDFF_PP0_/QN Y=held_ready_seen_any
eco_ready_seen_reset AND2x2_ASAP7_75t_L u_sequencer.ready_sampled$_SDFF_PP0_ A=held_ready_seen_any B=u_reset_sync.core_reset$_DFF_P_/QN Y=held_ready_seen_next

# REFUSED EVENT
# stat_held_set = slot_phase[1] & ingress_valid & !ready_sampled & !patch_valid[0] & ready_seen
eco_held_ports NOR3x1_ASAP7_75t_L u_sequencer.ingress_valid$_DFF_P_ A=u_sequencer.slot_phase[1]$_SDFF_PP0_/QN B=u_sequencer.ingress_valid$_DFF_P_/QN C=held_ready_seen_n Y=held_ports
eco_held_set AND3x1_ASAP7_75t_L u_sequencer.ingress_valid$_DFF_P_ A=held_ports B=u_sequencer.ready_sampled$_SDFF_PP0_/QN C=u_sequencer.patch_valid[0]$_SDFFE_PP0P_/QN Y=held_set

# CORE FLAG
# stat_held <= !core_reset & (stat_held | stat_held_set)
u_config_ring.stat_held$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L u_config_ring.cfg_loaded$_SDFFE_PP0P_ CLK=u_config_ring.cfg_loaded$_SDFFE_PP0P_/CLK SE=u_config_ring.cfg_loaded$_SDFFE_PP0P_/SE D=held_next QN=held_n
eco_held_value INVx1_ASAP7_75t_L u_config_ring.cfg_loaded$_SDFFE_PP0P_ A=held_n Y=held
eco_held_keep OA21x2_ASAP7_75t_L u_config_ring.cfg_loaded$_SDFFE_PP0P_ A1=held A2=held_set B=u_reset_sync.core_reset$_DFF_P_/QN Y=held_next

# STATUS COPY, CORE SIDE
# status_data[33] <= stat_held while the handshake is idle
u_config_ring.status_data[33]$_DFFE_PP_ SDFHx1_ASAP7_75t_L u_config_ring.status_data[32]$_DFFE_PP_ CLK=u_config_ring.status_data[32]$_DFFE_PP_/CLK SE=u_config_ring.status_data[32]$_DFFE_PP_/SE D=held_status_next QN=held_status_n
eco_status_held_value INVx1_ASAP7_75t_L u_config_ring.status_data[32]$_DFFE_PP_ A=held_status_n Y=held_status
eco_status_held_load AO32x1_ASAP7_75t_L u_config_ring.status_data[32]$_DFFE_PP_ A1=_092359_/A1 A2=held_status A3=held_status B1=held B2=_092359_/B2 Y=held_status_next

# STATUS COPY, RING SIDE
# stat_held <= !ring_reset & (copy ? status_data[33] : stat_held), from the inverted values
u_config_ring.u_node.stat_held$_DFFE_PP_ SDFHx1_ASAP7_75t_L u_config_ring.u_node.stat_loaded$_DFFE_PP_ CLK=u_config_ring.u_node.stat_loaded$_DFFE_PP_/CLK SE=u_config_ring.u_node.stat_loaded$_DFFE_PP_/SE D=held_ring_next QN=held_ring_n
eco_ring_held_copy AO22x1_ASAP7_75t_L u_config_ring.u_node.stat_loaded$_DFFE_PP_ A1=_113421_/A1 A2=held_ring_n B1=_113421_/B1 B2=held_status_n Y=held_ring_copy_n
eco_ring_held_reset NOR2x1_ASAP7_75t_L u_config_ring.u_node.stat_loaded$_DFFE_PP_ A=held_ring_copy_n B=u_config_ring.u_node.rst_n_port$_DFF_P_/QN Y=held_ring_next

# READ OF STAT_FLAGS
# read_data[1] also takes stat_held when the command byte reads 0x12
eco_read_held_valid NOR3x1_ASAP7_75t_L u_config_ring.u_node.read_data[1]$_DFFE_PP_ A=u_config_ring.u_node.in_valid$_DFF_P_/QN B=u_config_ring.u_node.byte_index[0]$_DFF_P_/QN C=held_ring_n Y=held_read_valid
eco_read_held_ones NOR2x1_ASAP7_75t_L u_config_ring.u_node.read_data[1]$_DFFE_PP_ A=u_config_ring.u_node.in_data[1]$_DFF_P_/QN B=u_config_ring.u_node.in_data[4]$_DFF_P_/QN Y=held_read_ones
eco_read_held_zeros AND5x1_ASAP7_75t_L u_config_ring.u_node.read_data[1]$_DFFE_PP_ A=u_config_ring.u_node.in_data[0]$_DFF_P_/QN B=u_config_ring.u_node.in_data[2]$_DFF_P_/QN C=u_config_ring.u_node.in_data[3]$_DFF_P_/QN D=u_config_ring.u_node.in_data[5]$_DFF_P_/QN E=u_config_ring.u_node.in_data[6]$_DFF_P_/QN Y=held_read_zeros
eco_read_held_address AND2x2_ASAP7_75t_L u_config_ring.u_node.read_data[1]$_DFFE_PP_ A=held_read_ones B=u_config_ring.u_node.byte_index[1]$_DFF_P_/QN Y=held_read_address
eco_read_held_or AO31x2_ASAP7_75t_L u_config_ring.u_node.read_data[1]$_DFFE_PP_ A1=held_read_valid A2=held_read_zeros A3=held_read_address B=u_config_ring.u_node.read_data[1]$_DFFE_PP_/D Y=held_read_data_1_next
rewire u_config_ring.u_node.read_data[1]$_DFFE_PP_/D held_read_data_1_next
