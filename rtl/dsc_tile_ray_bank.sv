// Two banks of eight ray slots, each slot with a valid bit. Loads fill the
// shadow bank, and a swap flips the bank select and releases the old active
// bank by clearing its valid bits, so no ray data moves between banks. Each
// read port serves one slab tester and its own run of consecutive slots.
module dsc_tile_ray_bank #(
  parameter int READ_PORTS = 1
) (
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    load,
  input  logic [2:0]                              load_slot,
  input  logic [127:0]                            load_ray,
  input  logic                                    swap,
  input  logic [$clog2(8 / READ_PORTS)-1:0]       read_index,
  output logic [READ_PORTS-1:0][127:0]            read_ray,
  output logic [READ_PORTS-1:0]                   read_valid
);

  localparam int SLOTS_PER_PORT = 8 / READ_PORTS;

  logic            active;
  logic [1:0][7:0] slot_valid;
  logic [127:0]    slot_ray [2][8];

  // bank select and valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      slot_valid <= '0;
    end else if (swap) begin
      active <= ~active;
      slot_valid[active] <= 8'd0;
    end else if (load) begin
      slot_valid[~active][load_slot] <= 1'b1;
    end
  end

  // ray storage
  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    for (genvar slot = 0; slot < 8; slot++) begin : gen_slot
      logic         load_here;
      logic [127:0] ray;

      assign load_here = load && active != 1'(bank) && load_slot == 3'(slot);

      always_ff @(posedge clk) begin
        if (load_here) begin
          ray <= load_ray;
        end
      end

      assign slot_ray[bank][slot] = ray;
    end
  end

  // read ports
  for (genvar port = 0; port < READ_PORTS; port++) begin : gen_read
    logic [2:0] slot;

    assign slot = 3'(port * SLOTS_PER_PORT) + 3'(read_index);
    assign read_ray[port] = slot_ray[active][slot];
    assign read_valid[port] = slot_valid[active][slot];
  end

endmodule
