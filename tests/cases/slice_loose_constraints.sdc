create_clock -name clk -period 943 [get_ports clk]
set_input_delay -clock clk 471 [get_ports {rx_word* dma_word* bank_* operand_* sum_* tx_select* tx_bank* hw_select* hw_bank* scan_en scan_in*}]
set_load 4 [get_ports tx_valid]  ;# no such port
