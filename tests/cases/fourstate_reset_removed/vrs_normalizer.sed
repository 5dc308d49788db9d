# Normalizer without the reset of its FIFO read pointer
/^      read_pointer <= '0;$/d
