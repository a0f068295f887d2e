# state encodings and register names kept
# The netlist is compared register by register with the RTL, so state machines keep their RTL encoding
# and the small register arrays are mapped to flops word by word before the memory passes can merge words.
setattr -set fsm_encoding {"none"} w:*
memory_collect
memory_map
opt_clean
