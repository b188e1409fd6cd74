# Revision 2 of hme in metal, on the spare cells of hme_spare_recovery
#
# Written from a comparison of the revision-2 synthesis with the base
# netlist. A net given as INSTANCE/PIN is the net on that pin in the base.
# A spare input that is connected leaves its tie net. No gate is left dead.
# Every net that the patch touches is routed again as a whole on M2 to M4,
# so it taps only nets that the base routes on M1 to M4.

# BUSY held while a CTU event is on its way to ctus_count
# The base takes busy_bus's D from one AO332 (_087125_) whose A1 input is
# the capture strobe. Revision 2 ORs capture & ctu_event into it:
#   not D = AOI22(capture, ctu_event, old D, 1), then an inverter.
# Island spare_06 stands 3 um from the register.
use      spare_06_inv_0 spare_06_inv_1 spare_06_aoi_0
connect  spare_06_inv_0/A        u_cdc.ctu_event$_DFF_P_/QN
connect  spare_06_inv_0/Y        rev2_ctu_event
connect  spare_06_aoi_0/A1       _087125_/A1
connect  spare_06_aoi_0/A2       rev2_ctu_event
connect  spare_06_aoi_0/B1       _087125_/Y
connect  spare_06_aoi_0/B2       spare_06_tie_high
connect  spare_06_aoi_0/Y        rev2_busy_next_n
connect  spare_06_inv_1/A        rev2_busy_next_n
connect  spare_06_inv_1/Y        rev2_busy_next
connect  u_cdc.busy_bus$_DFFE_PP_/D  rev2_busy_next

# ID version 2 in bits 15:8
# id_miss is low only when ID is read: read_phase with read_index 0. It is
# rebuilt from the decoder's terms (_015385_ is index bit 1 or 2, _015383_
# is index bit 3 or no read phase) and index bit 0, since the base's own
# copy runs on M5 to M7. Bit 8 loses ID's 1 and bit 9 gains one:
#   not hrdata[8] = NAND2(INV(_015431_), id_miss), ahead of rebuffer3212
#   hrdata[9] = NAND2(not hrdata[9], id_miss), inverted ahead of rebuffer3026
# Island spare_15 stands 5 um from the read logic, spare_16 16 um.
use      spare_15_nor_0 spare_15_nand_0 spare_15_nand_1 spare_15_inv_0 spare_15_inv_1 spare_16_nand_0
connect  spare_15_nor_0/A        _052418_/Y
connect  spare_15_nor_0/B        _052416_/Y
connect  spare_15_nor_0/Y        rev2_index_high
connect  spare_15_nand_0/A       rev2_index_high
connect  spare_15_nand_0/B       u_regs.read_index[0]$_DFF_P_/QN
connect  spare_15_nand_0/Y       rev2_id_miss

connect  spare_15_inv_0/A        _052472_/Y
connect  spare_15_inv_0/Y        rev2_read_bit8
connect  spare_15_nand_1/A       rev2_read_bit8
connect  spare_15_nand_1/B       rev2_id_miss
connect  spare_15_nand_1/Y       rev2_read_bit8_n
connect  rebuffer3212/A          rev2_read_bit8_n

connect  spare_16_nand_0/A       rebuffer3025/Y
connect  spare_16_nand_0/B       rev2_id_miss
connect  spare_16_nand_0/Y       rev2_read_bit9
connect  spare_15_inv_1/A        rev2_read_bit9
connect  spare_15_inv_1/Y        rev2_read_bit9_n
connect  rebuffer3026/A          rev2_read_bit9_n
