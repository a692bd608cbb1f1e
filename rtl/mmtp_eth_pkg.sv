// ----------------------------------------------------------------------------
// mmtp_eth_pkg.sv  Ethernet unit constants and frame check sequence
// ----------------------------------------------------------------------------

`default_nettype none

package mmtp_eth_pkg;

    // ------------------------------------------------------------------------
    // Frame limits, bytes with the FCS
    // ------------------------------------------------------------------------
    localparam int          FRAME_MIN    = 64;
    localparam int          FRAME_MAX    = 1518;
    localparam int          UDP_DATA_MAX = 1472;
    localparam logic [31:0] FCS_RESIDUE  = 32'hDEBB20E3;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    localparam int CNT_RX_GOOD      = 0;
    localparam int CNT_RX_FCS       = 1;
    localparam int CNT_RX_LENGTH    = 2;
    localparam int CNT_RX_DROPPED   = 3;
    localparam int CNT_ARP          = 4;
    localparam int CNT_ICMP         = 5;
    localparam int CNT_UDP          = 6;
    localparam int CNT_UDP_DROPPED  = 7;
    localparam int CNT_IP_DROPPED   = 8;
    localparam int CNT_TX_FRAMES    = 9;
    localparam int CNT_RX_OVERFLOW  = 10;
    localparam int NCOUNTER         = 11;

    // ------------------------------------------------------------------------
    // CRC-32, reflected, one byte
    // ------------------------------------------------------------------------
    function automatic logic [31:0] crc32_next(input logic [31:0] crc, input logic [7:0] data);
        logic [31:0] value;
        value = crc;
        for (int i = 0; i < 8; i++)
            value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
        return value;
    endfunction

endpackage

`default_nettype wire
