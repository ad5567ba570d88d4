// Port partition
module pce_port #(
    parameter int NUM_RULES = 8
) (
    input  logic         core_clk,
    input  logic         core_rst_n,

    input  logic         mac_valid,
    input  logic         mac_sof,
    input  logic         mac_eof,
    input  logic [1:0]   mac_bytes,
    input  logic         mac_error,
    input  logic [31:0]  mac_data,

    input  logic [63:0]  time_now,

    input  logic         port_enable,
    input  logic [27:0]  data_base,
    input  logic [11:0]  data_pages,
    input  logic [19:0]  data_read,
    input  logic [27:0]  record_base,
    input  logic [15:0]  record_slots,
    input  logic [15:0]  record_read,

    input  logic         cfg_valid,
    input  logic         cfg_write,
    input  logic [7:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata,

    output logic         req_valid,
    output logic         req_post,
    output logic [35:0]  req_addr,
    output logic [3:0]   req_len,
    input  logic         req_grant,
    output logic         rw_valid,
    output logic [35:0]  rw_addr,
    input  logic         rw_grant,
    input  logic         beat_token,
    output logic         beat_valid,
    output logic [127:0] beat_data,
    input  logic         bresp_valid,
    input  logic         bresp_error,

    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

endmodule
