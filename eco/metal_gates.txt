# Gates of the metal-only register access change, made from spare cells
#
# gate NAME KIND[@GROUP] PIN=SOURCE ...   a spare of KIND, from GROUP where named, takes the inputs
#                                         named; its output drives net metal_NAME
# move NAME INSTANCE/PIN ...              each sink pin leaves its net for metal_NAME
#
# A SOURCE is the net now on an existing cell's pin (INSTANCE/PIN) or the output of an earlier gate (=NAME).
# Sources are named by the synthesized cells of the APB block, whose names both revisions share.
# Inputs a gate does not name stay on its group's tie net. Each gate takes the free spare of its kind
# nearest to what it joins. The groups are named where that would leave an x0.33 or x0.5 gate
# driving a wire from one group to another: 22 decodes the address, 17 lies by the APB
# registers and 21 decodes REVISION, and only x1 or x2 cells drive between them.

# copies of the write strobe and address bit 4, whose own nets run on M5 and M6 in the final revision
gate write_select   inv@22   A=_09200_/Y
gate read_select    buf@22   A=_09200_/Y
gate address_4      inv@22   A=_07709_/Y

# address decode of the access errors, valid where the old decode gives a core register
gate write_error_n  aoi22@22 A1=_07715_/A A2=_07715_/A B1=_07710_/C B2==address_4
gate command_low_n  nand2@22 A=_07710_/B B=_07716_/D
gate command_read   nor2@22  A==command_low_n B=_07715_/A
gate read_error_n   nand2@22 A==command_read B=_07709_/Y
gate access_ok      mux@22   A1==write_select A2==write_error_n B1==read_select B2==read_error_n

# core register decode passed on only without an access error
gate core_ok        mux@17   A1=_07728_/A A2==access_ok
move core_ok        _07728_/A

# REVISION decode and the read-only write of a local register, in the setup phase
gate take_n         nand2@17 A=_12081_/A1 B=_07723_/C
gate local_write_n  nand2@17 A==write_select B=_09135_/Y
gate low_page       nor2@22  A=_07711_/Y B=_07718_/Y
gate low_page_drive buf@22   A==low_page
gate outside_page   nand2@21 A==low_page_drive B=_07714_/Y
gate revision_low   nor2@21  A==outside_page B=_07716_/D
gate revision_hit   mux@21   A1==revision_low A2=_07710_/B
gate revision_read_n nand2@21 A==revision_hit B==read_select
gate revision_read  nor2@21  A==take_n B==revision_read_n

# read data bit 0 set by a REVISION read, first, since it ends the crossing from clk
gate read_data_n    inv@17   A=_09209_/Y
gate read_data      oai22@17 A1==read_data_n A2==read_data_n B1==take_n B2==revision_read_n
move read_data      u_apb.prdata_q[0]$_SDFF_PP0_/D

# slave error set by a local read-only write, cleared by a REVISION read
gate slave_error_n  inv@17   A=_12412_/Y
gate slave_error    oai22@21 A1==slave_error_n A2==revision_read B1==take_n B2==local_write_n
move slave_error    u_apb.pslverr_q$_DFF_P_/D
