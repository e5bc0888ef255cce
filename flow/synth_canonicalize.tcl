# ============================================================================
# synth_canonicalize.tcl
# Maps register arrays to flops after elaboration
# ============================================================================

# The slang frontend reads every unpacked array as a memory and every case
# table as a ROM. Left to synthesis, the memories are widened (exponent[0]
# then holds sixteen rows) and the ROM read ports absorb the twiddle index
# registers, so those flops lose their RTL names. Mapped here, each row
# becomes flops named after its RTL word (exponent[5][2]).
memory_collect
memory_map
opt_clean
