# Registers whose next state the quick-ACK change alters, as names or patterns
new u_rx.quickack
new bank_quickack
differs bank_gen[[]?[]].u_bank.c2_data_send
differs bank_gen[[]?[]].u_bank.c1_len_ge_mss
differs bank_gen[[]?[]].u_bank.wb_dl[[]16[]]
differs bank_gen[[]?[]].u_bank.wb_dl[[]33[]]
differs u_rx.resp_value[[]0[]]
