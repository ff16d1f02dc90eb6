// ------------------------------------------------------------
// scan_pair_chain_short.svh   rdc_pair chain 0 one flop short
// ------------------------------------------------------------

localparam string DESIGN = "rdc_pair";
localparam int CHAINS = 5;
localparam int CHAIN_LENGTH [CHAINS] = '{753, 755, 755, 755, 286};
localparam bit CHAIN_INVERTED [CHAINS] = '{0, 0, 0, 0, 0};
localparam int RESET_SOURCES = 0;

logic [RESET_SOURCES > 0 ? RESET_SOURCES - 1 : 0 : 0] reset_source;
string reset_source_name [RESET_SOURCES > 0 ? RESET_SOURCES : 1];
