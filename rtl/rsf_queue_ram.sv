// Queue memory, 128 rows of 192 bits on three register-file macros, 160 bits used
module rsf_queue_ram (
  input  logic                       clk,
  input  logic                       write_enable,
  input  logic [6:0]                 write_address,
  input  logic [rsf_pkg::SLOT_W-1:0] write_data,
  input  logic                       read_enable,
  input  logic [6:0]                 read_address,
  output logic [rsf_pkg::SLOT_W-1:0] read_data
);

  // Bits 191:160 of a row are never written or read, so their mask is held low
  logic [31:0] unused_spare_read;

  fakeregfile_128x64 u_bank0 (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[63:0]),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_bank1 (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[127:64]),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_bank2 (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out ({unused_spare_read, read_data[159:128]}),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({32'd0, write_data[159:128]}),
    .wmask_in  ({32'd0, {32{1'b1}}})
  );

endmodule
