# Repair at global route would otherwise cure crosstalk on every wire that crosses a partition on
# M7, which no limit asks for. That took about 9,800 buffers and left the spine overflowing.
set_signoff_parts -noise_cures 0
