# REGISTER ARRAYS
# Every unpacked array in the RTL is a register array, because the banks and the weight table are macros.
# They become flip-flops here, before the memory passes of synthesis can pack several words into one wider
# word (miss_tag_q, voxel_acc) or pull a neighboring register into a read port. Either renames the bits, and
# sign-off can then no longer pair them with the RTL. An array meant for a macro must go behind a wrapper,
# since this maps it to flip-flops without a warning.
memory_collect
memory_map
