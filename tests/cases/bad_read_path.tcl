# a slice with a buffer between bank 3's read data bit 17 and its capture flop
set block [ord::get_db_block]
set macro [$block findInst {g_bank\[3\].u_bank.u_sram.u_macro}]
set read_net [[$macro findITerm {rd_out[17]}] getNet]

foreach iterm [$read_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "D"} {
    set capture $iterm
  }
}

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] read_path_buffer]
set buffered_net [odb::dbNet_create $block read_path_buffered]
$capture disconnect
$capture connect $buffered_net
[$buffer findITerm A] connect $read_net
[$buffer findITerm Y] connect $buffered_net
