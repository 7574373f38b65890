.PHONY: sram-access

# reads, writes and idle cycles of each SRAM on the power workload
sram-access:
	checks/sram_access/sram_access.sh
