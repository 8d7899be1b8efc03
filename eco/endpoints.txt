# ==============================================================================
# endpoints.txt : endpoints that revision 4.2 changes, named before the patch
# ==============================================================================
# Instance and pin of the synthesized netlist of the patched RTL. A blocked
# commit needs a gathered low half whose address matches the write (13 bits)
# while TABLE_LOCK is 1, so half of the search's patterns draw the gathered
# address equal to axi_awaddr.

# TABLE_LOCK, a new register
u_axi_slave.table_lock$_DFFE_PP_      D

# Control state of a table half
u_axi_slave.low_valid$_DFFE_PP_       D
u_axi_slave.table_request$_DFFE_PP_   D
u_axi_slave.write_valid$_DFFE_PP_     D

# Response. Bit 0 changes too: 4.1 holds axi_bresp while a committed word is
# in flight, so a refused high half after a DECERR answer must clear it.
u_axi_slave.axi_bresp[1]$_DFFE_PP_    D
u_axi_slave.axi_bresp[0]$_DFFE_PP_    D

# Read-back of CONTROL[3]
u_axi_slave.axi_rdata[3]$_DFFE_PP_    D

# Revision bits 0 to 2, 0x03 to 0x04, on their tie partners
u_axi_slave.axi_rdata[0]$_DFFE_PP_    D
u_axi_slave.axi_rdata[1]$_DFFE_PP_    D
u_axi_slave.axi_rdata[2]$_DFFE_PP_    D

# Drawn equal in half of the patterns
equal u_axi_slave.low_address[N] axi_awaddr[N]
