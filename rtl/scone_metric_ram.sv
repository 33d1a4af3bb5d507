// Metric table memory

module scone_metric_ram (
    input  logic         clk,
    input  logic         write_enable,
    input  logic [5:0]   write_address,
    input  logic [255:0] write_data,
    input  logic         read_enable,
    input  logic [5:0]   read_address,
    output logic [255:0] read_data
);

  logic [5:0] address;

  // Share the single port, write first
  assign address = write_enable ? write_address : read_address;

  fakeram7_64x256 u_mem (
      .rd_out (read_data),
      .addr_in(address),
      .we_in  (write_enable),
      .wd_in  (write_data),
      .clk    (clk),
      .ce_in  (write_enable | read_enable)
  );

endmodule
