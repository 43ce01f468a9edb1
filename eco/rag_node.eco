# Release 1.3.1: SRAM read qualification in rag_node, by spare cells and metal only
#
# A bank is read only in a release cycle that takes a word from it, so its read enable becomes
# rd_en & take & ~scan_mode. Each bank's take is formed from the nets that synthesis kept for this change,
#   take0 = take[1] | (take[0] & fetch_word[0])
#   take1 = take[1] | (take[0] & ~fetch_word[0])
# in the groups just east of the loop on the way to that bank (g17 for bank 0, g18 for bank 1), with an
# and-or-invert and the group's inv_4 to drive the 650 um to the bank. The bank's own group ANDs it with the
# read enable as it stands (rd_en & ~scan_mode). Each long take net gets the diode of the group at its load.
#
# pin                      net: a name, @INSTANCE/PIN for the net on that pin in the base, new:NAME

# Bank 0 take
spare_g17_a21oi/A1         u_loop.fetch_word[0]
spare_g17_a21oi/A2         u_loop.take[0]
spare_g17_a21oi/B1         u_loop.take[1]
spare_g17_a21oi/Y          new:eco_take0_n
spare_g17_inv_0/A          eco_take0_n
spare_g17_inv_0/Y          new:eco_take0

# Bank 1 take
spare_g18_inv_1/A          u_loop.fetch_word[0]
spare_g18_inv_1/Y          new:eco_bank1_first
spare_g18_a21oi/A1         eco_bank1_first
spare_g18_a21oi/A2         u_loop.take[0]
spare_g18_a21oi/B1         u_loop.take[1]
spare_g18_a21oi/Y          new:eco_take1_n
spare_g18_inv_0/A          eco_take1_n
spare_g18_inv_0/Y          new:eco_take1

# Bank 0 read enable
spare_sram0_and3/A         @u_bank0.u_macro/B_MEN
spare_sram0_and3/B         eco_take0
spare_sram0_and3/C         spare_sram0_high_1
spare_sram0_and3/X         new:eco_bank0_read
spare_sram0_diode/A        eco_take0
u_bank0.u_macro/B_MEN      eco_bank0_read
u_bank0.u_macro/B_REN      eco_bank0_read

# Bank 1 read enable
spare_sram1_and3/A         @u_bank1.u_macro/B_MEN
spare_sram1_and3/B         eco_take1
spare_sram1_and3/C         spare_sram1_high_1
spare_sram1_and3/X         new:eco_bank1_read
spare_sram1_diode/A        eco_take1
u_bank1.u_macro/B_MEN      eco_bank1_read
u_bank1.u_macro/B_REN      eco_bank1_read
