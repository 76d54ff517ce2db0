// Port stub for lint and elaboration
module tweak_encrypt #(parameter int SBOX_COLUMNS = 8) (
  input  logic clk, input logic rst_n, input logic scan_en,
  input  logic [127:0] key_data, input logic key_load,
  input  logic in_valid, output logic in_ready, input logic [18:0] in_line, input logic [1:0] in_tag,
  output logic out_valid, output logic [127:0] out_tweak, output logic [1:0] out_tag
);
endmodule
