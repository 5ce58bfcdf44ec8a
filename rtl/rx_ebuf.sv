// Elastic buffer between rclk and lclk: sixteen flit slots in eight register files with Gray-coded pointers.
module rx_ebuf
  import fpk_pkg::*;
(
  input  logic         write_clock,
  input  logic         write_reset,
  input  logic         write,
  input  logic [1:0]   write_beat,
  input  logic [511:0] write_data,
  input  logic         commit,
  output logic         full,
  input  logic         read_clock,
  input  logic         read_clock_free,
  input  logic         read_reset,
  input  logic         read,
  input  logic [1:0]   read_beat,
  output logic [511:0] read_data,
  input  logic         release_slot,
  output logic         not_empty
);

  localparam int POINTER_BITS = $clog2(EBUF_FLITS) + 1;   // slot index and wrap bit

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // POINTERS
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_target;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic [POINTER_BITS-1:0] read_seen;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_next;
  logic [POINTER_BITS-1:0] write_gray_seen;

  // WRITE POINTER
  // A beat that arrives with the commit of the previous flit already belongs to the next slot.
  assign write_target = write_pointer + {{(POINTER_BITS-1){1'b0}}, commit};

  always_ff @(posedge write_clock) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (commit) begin
      write_pointer <= write_target;
      write_gray <= to_gray(write_target);
    end
  end

  sync_cell #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
    .clock (write_clock),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign read_seen = from_gray(read_gray_seen);
  assign full = (write_target[POINTER_BITS-1] != read_seen[POINTER_BITS-1]) &
                (write_target[POINTER_BITS-2:0] == read_seen[POINTER_BITS-2:0]);

  // READ POINTER
  assign read_next = read_pointer + {{(POINTER_BITS-1){1'b0}}, 1'b1};

  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (release_slot) begin
      read_pointer <= read_next;
      read_gray <= to_gray(read_next);
    end
  end

  // The write pointer is synchronized on the free clock, so that a flit received in standby opens the gated read
  // clock as soon as it is seen.
  sync_cell #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
    .clock (read_clock_free),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign not_empty = (read_gray != write_gray_seen);

  // REGISTER FILES
  // Macro i holds byte lanes 8i to 8i+7 of every beat, at address {slot, beat}.
  logic [5:0] write_address;
  logic [5:0] read_address;

  assign write_address = {write_target[POINTER_BITS-2:0], write_beat};
  assign read_address = {read_pointer[POINTER_BITS-2:0], read_beat};

  regfile_64x64 u_ebuf_ram_0 (
    .read_clock    (read_clock),
    .read_enable   (read),
    .read_address  (read_address),
    .read_data     (read_data[63:0]),
    .write_clock   (write_clock),
    .write_enable  (write),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .write_mask    ({64{1'b1}})
  );

  regfile_64x64 u_ebuf_ram_1 (
    .read_clock    (read_clock),
    .read_enable   (read),
    .read_address  (read_address),
    .read_data     (read_data[127:64]),
    .write_clock   (write_clock),
    .write_enable  (write),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .write_mask    ({64{1'b1}})
  );

  regfile_64x64 u_ebuf_ram_2 (
    .read_clock    (read_clock),
    .read_enable   (read),
    .read_address  (read_address),
    .read_data     (read_data[191:128]),
    .write_clock   (write_clock),
    .write_enable  (write),
    .write_address (write_address),
    .write_data    (write_data[191:128]),
    .write_mask    ({64{1'b1}})
  );

  regfile_64x64 u_ebuf_ram_3 (
    .read_clock    (read_clock),
    .read_enable   (read),
    .read_address  (read_address),
    .read_data     (read_data[255:192]),
    .write_clock   (write_clock),
    .write_enable  (write),
    .write_address (write_address),
    .write_data    (write_data[255:192]),
    .write_mask    ({64{1'b1}})
  );

  regfile_64x64 u_ebuf_ram_4 (
    .read_clock    (read_clock),
    .read_enable   (read),
    .read_address  (read_address),
    .read_data     (read_data[319:256]),
    .write_clock   (write_clock),
    .write_enable  (write),
    .write_address (write_address),
    .write_data    (write_data[319:256]),
    .write_mask    ({64{1'b1}})
  );

  regfile_64x64 u_ebuf_ram_5 (
    .read_clock    (read_clock),
    .read_enable   (read),
    .read_address  (read_address),
    .read_data     (read_data[383:320]),
    .write_clock   (write_clock),
    .write_enable  (write),
    .write_address (write_address),
    .write_data    (write_data[383:320]),
    .write_mask    ({64{1'b1}})
  );

  regfile_64x64 u_ebuf_ram_6 (
    .read_clock    (read_clock),
    .read_enable   (read),
    .read_address  (read_address),
    .read_data     (read_data[447:384]),
    .write_clock   (write_clock),
    .write_enable  (write),
    .write_address (write_address),
    .write_data    (write_data[447:384]),
    .write_mask    ({64{1'b1}})
  );

  regfile_64x64 u_ebuf_ram_7 (
    .read_clock    (read_clock),
    .read_enable   (read),
    .read_address  (read_address),
    .read_data     (read_data[511:448]),
    .write_clock   (write_clock),
    .write_enable  (write),
    .write_address (write_address),
    .write_data    (write_data[511:448]),
    .write_mask    ({64{1'b1}})
  );

endmodule
