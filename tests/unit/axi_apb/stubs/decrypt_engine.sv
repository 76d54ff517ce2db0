// Port stub for lint and elaboration
module decrypt_engine (
  input  logic clk, input logic rst_n, input logic scan_en,
  input  logic [127:0] key_data, input logic key_load, output logic key_ready,
  input  logic in_valid, output logic in_ready, input logic [127:0] in_data, input logic [127:0] in_tweak,
  input  logic [2:0] in_tag, output logic final_round,
  output logic out_valid, output logic [127:0] out_data, output logic [2:0] out_tag
);
endmodule
