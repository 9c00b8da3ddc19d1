# Synthesis keeps every RTL register as a flip-flop of its own name
#
# ORFS sources this file after reading the RTL. Sign-off's rtl check pairs the
# netlist's flip-flops with RTL registers by name and compares their next
# states from free start states, so a register that synthesis recodes, moves or
# merges fails, and so does every register it feeds (runs/synth-4.rst).

# State encodings as written
setattr -set fsm_encoding {"none"} w:*

# Arrays and case tables become flip-flops and logic here, before synthesis
# can move the address register of a read port (tag_read_pointer, the log2
# table index) or the register after it to the data side of the port.
memory -nordff

# Equal flip-flops stay apart, because they may differ after power-up. This
# also keeps flip-flops whose output is unused. Those with a constant input are
# still removed.
setattr -set keep 1 {t:$dff} {t:$dffe} {t:$adff} {t:$adffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$aldff} {t:$aldffe} {t:$dffsr} {t:$dffsre}
