# Revision 2 in metal on the base of release 1.4, kept for reference. It
# runs at commit 3b28f94 as eco/rev2_metal.txt, and neither the build nor CI
# reads this copy, since the current base has other cell names.
#
# Revision 2 of hme in metal, on the spare cells of hme_spare_recovery
#
# Written from a comparison of the revision-2 synthesis with the base
# netlist. A net given as INSTANCE/PIN is the net on that pin in the base.
# A spare input that is connected leaves its tie net. No gate is left dead.
# Every net that the patch touches is routed again as a whole on M2 to M4,
# so it taps and cuts only nets that the base routes on M1 to M4.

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

# ID read decode
# id_miss is low only when ID is read: read_phase with read_index 0. The
# base's own copy runs on M5 and M6, so it is rebuilt from the decoder's
# terms (_052418_ gives index bit 1 or 2, remap4774 index bit 3 or no read
# phase) and index bit 0, in island spare_05 beside the index registers.
use      spare_05_nor_0 spare_05_nand_0
connect  spare_05_nor_0/A        _052418_/Y
connect  spare_05_nor_0/B        remap4774/Y
connect  spare_05_nor_0/Y        rev2_index_high
connect  spare_05_nand_0/A       rev2_index_high
connect  spare_05_nand_0/B       u_regs.read_index[0]$_DFF_P_/QN
connect  spare_05_nand_0/Y       rev2_id_miss

# ID version 2 in bits 15:8
# Bit 8 reads not(A & B) through remap4807, with B = id_miss & C from
# remap4806, and A and C high whenever ID is read. B becomes C | not id_miss,
# which sets bit 8 to 0 for ID and leaves every other register's bit 8.
# Bit 9 reads NAND2(P, Q) at _052476_; Q becomes Q & id_miss, which sets
# bit 9 to 1 for ID. Island spare_15 stands 6 um from both gates.
use      spare_15_inv_0 spare_15_nand_0 spare_15_nand_1 spare_15_inv_1
connect  spare_15_inv_0/A        remap4806/Y
connect  spare_15_inv_0/Y        rev2_read_bit8_term_n
connect  spare_15_nand_0/A       rev2_read_bit8_term_n
connect  spare_15_nand_0/B       rev2_id_miss
connect  spare_15_nand_0/Y       rev2_read_bit8_term
connect  remap4807/B             rev2_read_bit8_term

connect  spare_15_nand_1/A       _052475_/Y
connect  spare_15_nand_1/B       rev2_id_miss
connect  spare_15_nand_1/Y       rev2_read_bit9_term_n
connect  spare_15_inv_1/A        rev2_read_bit9_term_n
connect  spare_15_inv_1/Y        rev2_read_bit9_term
connect  _052476_/B              rev2_read_bit9_term
