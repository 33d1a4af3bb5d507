// Line buffer SRAM wrapper

module scone_lb_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data
);

  logic       enable;
  logic [7:0] address;

  // Share the single port
  // The buffer manager never writes a pair that is being read, so write priority is only a default.
  assign enable = write_enable || read_enable;
  assign address = write_enable ? write_address : read_address;

  fakeram_256x64 u_mem (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
