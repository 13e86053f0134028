// Two-port 256x64 CQ-state memory in two register files, disabled while scan is active.
module qps_sram_256x64 (
  input  wire        clk,
  input  wire        test_hold,              // scan_en or test_mode
  input  wire        read_enable,
  input  wire [7:0]  read_address,
  output wire [63:0] read_data,
  input  wire        write_enable,
  input  wire [7:0]  write_address,
  input  wire [63:0] write_data
);

  wire        read_low;
  wire        read_high;
  wire        write_low;
  wire        write_high;
  wire [63:0] low_data;
  wire [63:0] high_data;

  reg         read_from_high;                // file of the last read

  // FILE ENABLES
  // Address bit 7 picks the file, and the rest is the file's row.
  assign read_low = read_enable & ~read_address[7] & ~test_hold;
  assign read_high = read_enable & read_address[7] & ~test_hold;
  assign write_low = write_enable & ~write_address[7] & ~test_hold;
  assign write_high = write_enable & write_address[7] & ~test_hold;

  // READ DATA SELECT
  // Read data of a file holds between its reads, so the select changes only
  // with a read.
  always @(posedge clk) begin
    if (read_enable) begin
      read_from_high <= read_address[7];
    end
  end

  assign read_data = read_from_high ? high_data : low_data;

  // FILES
  // Every write is a whole row.
  fakeregfile_128x64 u_low (
    .rclk      (clk),
    .ren_in    (read_low),
    .raddr_in  (read_address[6:0]),
    .rdata_out (low_data),
    .wclk      (clk),
    .wen_in    (write_low),
    .waddr_in  (write_address[6:0]),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_high (
    .rclk      (clk),
    .ren_in    (read_high),
    .raddr_in  (read_address[6:0]),
    .rdata_out (high_data),
    .wclk      (clk),
    .wen_in    (write_high),
    .waddr_in  (write_address[6:0]),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
