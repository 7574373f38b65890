# smr

The smr block is the sync-mark recovery and reverse-detection engine of a
hard-disk read-channel SoC. When the forward channel misses a sector's
primary sync mark, smr captures the sector's ADC samples, searches backward
for the secondary sync mark, and runs timing recovery, equalization and
Viterbi detection backward over the stored samples. The recovered decisions
and erasure flags leave in forward order on a 32-bit link to the LDPC
decoder. The block is one flat ASAP7 level with seven 256x128 SRAMs, signed
off at 1.0 GHz at the SS corner.

STATUS_PLACEHOLDER
