# CONTROL.SPAWN_OFF ON THE DATABASE OF RELEASE 1.3, IN METAL ALONE
#
# A cell line names a spare cell of release 1.3 and its connections as PIN=NET. Every input
# of a gate is listed and leaves its cluster's tie net; a flop lists D alone. A net written
# as CELL/PIN is the net on that pin in the database of release 1.3, read before any edit;
# any other name is a new net, driven by the one spare output that names it. A rewire line
# moves an existing pin to a net. A clock line moves a spare flop to the nearest leaf net of
# that clock and into that clock's scan chain.
#
# The cells map the patched RTL's synthesis onto the spares' kinds. A flop of the kit gives
# only the inverted state (QN), so each multiplexer of the synthesis (an AO32 with an
# inverter on its select) becomes two NOR2 into an AO21, or a NAND2 and an inverter into
# an OA21. Synthesis puts the core's copy into the AND4 of the spawn candidate; here it
# gates the candidate's event_corner input instead, which feeds nothing else but the
# register's own hold multiplexer (_106348_, left as it is).
#
# Spares were chosen against the cluster table so that every register stays within 40 um
# of an unused spare of each master: the one-of-a-kind masters (AO21, OA21, NOR3) come from
# clusters whose neighbours cover their registers (hub_03, north_02, hub_07), and no cluster
# gives both of its flops, inverters, NAND2 or NOR2 where that would leave a register beyond
# reach (hub_04, north_03).
#
# Nets of release 1.3 that the change reads:
#   _135098_/Y       CONTROL write or ring reset (select of the ring's enable register)
#   rebuffer1549/Y   ring reset
#   _096525_/Y       load capture in the ring (synchronized request, no acknowledge yet)
#   rebuffer8348/Y   no read in this byte (inverted read load)
#   _111872_/Y, _111864_/Y, _095814_/Y, in_data[1] QN
#                    command byte bits 2 to 6 and 0 to 1 differ from 0x06, as in read bit 0
#   rebuffer11243/Y  the core's configuration load
#   _091660_/B       event_corner's input to the spawn candidate

# RING REGISTER
# spawn_off <= ring_reset ? 0 : write of 0x06 ? data_low[1] : spawn_off
spare_north_03_nor2_0 A=u_config_ring.u_node.data_low[1]$_DFFE_PP_/QN B=rebuffer1549/Y Y=spawn_off_write_value
spare_north_02_nor2_0 A=_135098_/Y B=spare_north_03_sdfh_1/QN Y=spawn_off_kept
spare_north_02_ao21_0 A1=_135098_/Y A2=spawn_off_write_value B=spawn_off_kept Y=spawn_off_next
spare_north_03_sdfh_1 D=spawn_off_next
clock spare_north_03_sdfh_1 ring_clk

# LOAD COPY, RING SIDE
# load_data[80] <= capture ? spawn_off : load_data[80]
spare_hub_04_inv_0 A=spare_hub_04_sdfh_0/QN Y=load_spawn_off_held
spare_hub_04_nand2_0 A=_096525_/Y B=spare_north_03_sdfh_1/QN Y=load_spawn_off_take
spare_hub_03_oa21_0 A1=_096525_/Y A2=load_spawn_off_held B=load_spawn_off_take Y=load_spawn_off_next
spare_hub_04_sdfh_0 D=load_spawn_off_next
clock spare_hub_04_sdfh_0 ring_clk

# READ OF CONTROL
# read_data[1] also takes spawn_off when the command byte reads 0x06
spare_hub_03_nor3_0 A=rebuffer8348/Y B=_111872_/Y C=_111864_/Y Y=read_control_select
spare_north_02_nor3_0 A=_095814_/Y B=u_config_ring.u_node.in_data[1]$_DFF_P_/QN C=spare_north_03_sdfh_1/QN Y=read_control_spawn_off
spare_hub_03_ao21_0 A1=read_control_select A2=read_control_spawn_off B=u_config_ring.u_node.read_data[1]$_DFFE_PP_/D Y=read_data_1_next
rewire u_config_ring.u_node.read_data[1]$_DFFE_PP_/D read_data_1_next

# CORE COPY
# cfg_spawn_off <= load ? load_data[80] : cfg_spawn_off, held-data crossing from ring_clk
spare_hub_07_inv_0 A=spare_hub_07_sdfh_0/QN Y=cfg_spawn_off
spare_hub_07_nand2_0 A=rebuffer11243/Y B=spare_hub_04_sdfh_0/QN Y=cfg_spawn_off_take
spare_hub_07_oa21_0 A1=rebuffer11243/Y A2=cfg_spawn_off B=cfg_spawn_off_take Y=cfg_spawn_off_next
spare_hub_07_sdfh_0 D=cfg_spawn_off_next

# SPAWN DECISION
# candidate takes event_corner & !cfg_spawn_off in place of event_corner
spare_hub_07_inv_1 A=u_update.event_corner$_DFFE_PP_/QN Y=event_corner_value
spare_hub_07_nand2_1 A=event_corner_value B=spare_hub_07_sdfh_0/QN Y=spawn_corner_n
rewire _091660_/B spawn_corner_n
