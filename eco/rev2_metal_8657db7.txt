# Revision 2 in metal on the spare base of commit 8657db7, before that base
# got its denser M7 grid, kept for reference. It runs at that commit as
# eco/rev2_metal.txt, and neither the build nor CI reads this copy, since
# the current base no longer has _052502_.
#
# Written from a comparison of the revision-2 synthesis with the base
# netlist. A net given as INSTANCE/PIN is the net on that pin in the base.
# A spare input that is connected leaves its tie net. No gate is left dead.
# Every net that the patch touches is routed again as a whole on M2 to M4,
# so it taps and cuts only nets that the base routes on M1 to M4.

# BUSY held while a CTU event is on its way to ctus_count
# busy_bus's D is AO332 _087311_, capture & slot_busy[1] on A1 to A3,
# capture & slot_busy[0] on B1 to B3 and not capture & busy_bus on C1, C2.
# A spare NAND2 of slot_busy[1]'s QN and ctu_event's QN drives A2 and A3
# with slot_busy[1] | ctu_event, so the capture net and its 32 loads are
# left alone. _087309_ keeps its load in slot_busy[1]'s next state.
use      spare_05_nand_0
connect  spare_05_nand_0/A       u_lookup.slot_busy[1]$_DFFE_PP_/QN
connect  spare_05_nand_0/B       u_cdc.ctu_event$_DFF_P_/QN
connect  spare_05_nand_0/Y       rev2_slot1_busy_or_event
connect  _087311_/A2             rev2_slot1_busy_or_event
connect  _087311_/A3             rev2_slot1_busy_or_event

# ID read decode
# The base's id_miss (_052557_) runs on M5, so it is rebuilt in island
# spare_05 from the decoder's terms (_052513_ gives index bit 1 or 2,
# _052502_ index bit 3 or no read phase) and index bit 0.
use      spare_05_nor_0 spare_05_nand_1
connect  spare_05_nor_0/A        _052513_/Y
connect  spare_05_nor_0/B        _052502_/Y
connect  spare_05_nor_0/Y        rev2_index_low
connect  spare_05_nand_1/A       rev2_index_low
connect  spare_05_nand_1/B       u_regs.read_index[0]$_DFF_P_/QN
connect  spare_05_nand_1/Y       rev2_id_miss

# ID version 2 in bits 15:8
# Bit 8 is not(E & id_miss & F) in one AND3 (_052559_), whose output runs
# on M5 like id_miss, so only the function of id_miss can change. Tying an
# input of its OR3 (_052557_) high makes bit 8 not(E & F), 0 for ID. That
# takes ID out of bits 16, 18, 19, 22, 27 and 30 too, so each of their
# AND3s gets the rebuilt id_miss ANDed into its A input. Bit 9's NAND2 gets
# it in its B input, which sets bit 9 to 1 for ID. Other registers read as
# before.
connect  _052557_/C              spare_05_tie_high

# The OAI21 and AOI22 act as NAND2s, with their other inputs left on the
# island's tie-low.
use      spare_05_oai_0 spare_05_inv_0
connect  spare_05_oai_0/A1       _052603_/Y
connect  spare_05_oai_0/B        rev2_id_miss
connect  spare_05_oai_0/Y        rev2_read_bit22_term_n
connect  spare_05_inv_0/A        rev2_read_bit22_term_n
connect  spare_05_inv_0/Y        rev2_read_bit22_term
connect  _052605_/A              rev2_read_bit22_term

use      spare_05_aoi_0 spare_05_inv_1
connect  spare_05_aoi_0/A1       _052593_/Y
connect  spare_05_aoi_0/A2       rev2_id_miss
connect  spare_05_aoi_0/Y        rev2_read_bit19_term_n
connect  spare_05_inv_1/A        rev2_read_bit19_term_n
connect  spare_05_inv_1/Y        rev2_read_bit19_term
connect  _052595_/A              rev2_read_bit19_term

use      spare_15_nand_0 spare_15_inv_0
connect  spare_15_nand_0/A       _052582_/Y
connect  spare_15_nand_0/B       rev2_id_miss
connect  spare_15_nand_0/Y       rev2_read_bit16_term_n
connect  spare_15_inv_0/A        rev2_read_bit16_term_n
connect  spare_15_inv_0/Y        rev2_read_bit16_term
connect  _052584_/A              rev2_read_bit16_term

use      spare_15_nand_1 spare_15_inv_1
connect  spare_15_nand_1/A       _052589_/Y
connect  spare_15_nand_1/B       rev2_id_miss
connect  spare_15_nand_1/Y       rev2_read_bit18_term_n
connect  spare_15_inv_1/A        rev2_read_bit18_term_n
connect  spare_15_inv_1/Y        rev2_read_bit18_term
connect  _052591_/A              rev2_read_bit18_term

# The NOR2 acts as an inverter, with B left on the tie-low.
use      spare_15_oai_0 spare_15_nor_0
connect  spare_15_oai_0/A1       _052629_/Y
connect  spare_15_oai_0/B        rev2_id_miss
connect  spare_15_oai_0/Y        rev2_read_bit30_term_n
connect  spare_15_nor_0/A        rev2_read_bit30_term_n
connect  spare_15_nor_0/Y        rev2_read_bit30_term
connect  _052631_/A              rev2_read_bit30_term

use      spare_14_nand_0 spare_14_inv_0
connect  spare_14_nand_0/A       _052619_/Y
connect  spare_14_nand_0/B       rev2_id_miss
connect  spare_14_nand_0/Y       rev2_read_bit27_term_n
connect  spare_14_inv_0/A        rev2_read_bit27_term_n
connect  spare_14_inv_0/Y        rev2_read_bit27_term
connect  _052621_/A              rev2_read_bit27_term

use      spare_25_nand_0 spare_25_inv_0
connect  spare_25_nand_0/A       _052562_/Y
connect  spare_25_nand_0/B       rev2_id_miss
connect  spare_25_nand_0/Y       rev2_read_bit9_term_n
connect  spare_25_inv_0/A        rev2_read_bit9_term_n
connect  spare_25_inv_0/Y        rev2_read_bit9_term
connect  _052563_/B              rev2_read_bit9_term
