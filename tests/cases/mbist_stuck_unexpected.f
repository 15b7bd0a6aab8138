+stuck_macro=u_part1.g_bank[0].u_subbank.g_check_macro[1].u_sram.u_macro
+stuck_word=200
+stuck_bit=17
+stuck_value=0
