spare_4_3_nor2_0
spare_4_2_nor2_0
spare_4_2_ao21_0
spare_4_2_ao22_0
spare_4_2_xnor2_0
spare_4_2_xor2_0
spare_4_2_nand2_0
spare_4_2_nand2_1
spare_4_3_nand2_0
spare_4_2_nor2_1
spare_4_3_nand2_1
spare_4_3_ao22_0
spare_4_3_inv_1
spare_4_3_inv_0
spare_4_3_nor2_1
spare_4_3_ao21_0
spare_4_3_sdff_0
