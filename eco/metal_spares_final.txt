# Spares in use, written by make metal-engine (flow/metal.tcl from eco/metal_gates.txt)
# gate kind spare x_um y_um
write_select     inv    spare_g22_inv_0           172.098  218.700
read_select      buf    spare_g22_buf_0           172.422  218.700
address_4        inv    spare_g22_inv_1           172.260  218.700
write_error_n    aoi22  spare_g22_aoi22_0         173.826  218.700
command_low_n    nand2  spare_g22_nand2_0         172.962  218.700
command_read     nor2   spare_g22_nor2_0          173.394  218.700
read_error_n     nand2  spare_g22_nand2_1         173.178  218.700
access_ok        mux    spare_g22_mux_0           174.960  218.700
core_ok          mux    spare_g17_mux_0           129.870  196.560
take_n           nand2  spare_g17_nand2_1         128.088  196.560
local_write_n    nand2  spare_g17_nand2_0         127.872  196.560
low_page         nor2   spare_g22_nor2_1          173.610  218.700
low_page_drive   buf    spare_g22_buf_1           172.692  218.700
outside_page     nand2  spare_g21_nand2_1          85.158  218.700
revision_low     nor2   spare_g21_nor2_0           85.374  218.700
revision_hit     mux    spare_g21_mux_0            86.940  218.700
revision_read_n  nand2  spare_g21_nand2_0          84.942  218.700
revision_read    nor2   spare_g21_nor2_1           85.590  218.700
read_data_n      inv    spare_g17_inv_1           127.170  196.560
read_data        oai22  spare_g17_oai22_0         129.060  196.560
slave_error_n    inv    spare_g17_inv_0           127.008  196.560
slave_error      oai22  spare_g21_oai22_0          86.130  218.700
