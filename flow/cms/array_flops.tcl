# Unpacked arrays to flops
# slang reads an unpacked array such as step or window_count as a memory, and synthesis widened one that is written
# whole into a single word, so its flops were named step[0][0] to step[0][19] and sign-off's rtl check could not
# pair them with the RTL's step[4][3]. Mapped here, each element keeps a word and a name of its own. Tcl's own proc
# hides the Yosys pass of that name.
yosys proc
memory_collect
memory_map
