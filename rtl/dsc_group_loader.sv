// Group loader. Ray records are registered at the port, written into the ray staging memory and folded
// into the open group's descriptor, which goes to the group bounds memory when the group closes.
// Closed groups are read back from staging and streamed to the tile bus with their slot numbers.
// The staging memory has one port, and a planned ray-load read wins its cycle over a waiting ray, so
// ray_ready falls for that cycle.
module dsc_group_loader
  import dsc_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst,
  input  logic         port_reset,
  input  logic         run,
  input  logic         scan_en,

  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic [127:0] ray_data,
  input  logic         ray_last,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [255:0] desc,

  output logic         load_valid,
  input  logic         load_ready,
  output logic [5:0]   load_slot,
  output logic         load_last,
  output logic [127:0] load_data,

  output logic         err_group_overflow,
  output logic         idle
);

  localparam int STAGING_WORDS = 256;
  localparam int BOUNDS_WORDS = 64;
  localparam int GROUP_SLOTS = 8;

  // reset and stall levels
  logic rst2;
  logic run3;

  always_ff @(posedge clk) begin
    rst2 <= core_rst;
    if (core_rst) begin
      run3 <= 1'b1;
    end else begin
      run3 <= run;
    end
  end

  // unit clock
  logic work;
  logic gclk;

  dsc_clock_gate u_gate (
    .clk(clk),
    .enable((run3 & work) | rst2),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // inverse direction of one axis, from record bits 95:48, and its value
  function automatic inv_dir_t axis_dir(input logic [47:0] directions, input int axis);
    return inv_dir_t'(directions[16*axis +: 16]);
  endfunction

  function automatic logic signed [27:0] inv_value(input inv_dir_t dir);
    logic signed [27:0] wide;
    wide = 28'(signed'(dir.mant));
    return wide <<< dir.shift;
  endfunction

  // port register
  logic               ready_q;
  logic               in_valid;
  logic               in_last;
  ray_t               in_ray;
  logic signed [27:0] in_value [3];
  logic               accept;

  // The port register may keep a stale ready into the reset when the gate was closed, and the unit
  // reset comes two edges after rst_n is sampled low, so the port is closed by port_reset.
  assign ray_ready = ready_q & run3 & ~port_reset;
  assign accept = ray_valid & ray_ready;

  // The inverse-direction values are shifted here, where the port leaves time, so that the descriptor
  // update only compares.
  always_ff @(posedge gclk) begin
    if (accept) begin
      in_ray <= ray_t'(ray_data);
      in_last <= ray_last;
      for (int axis = 0; axis < 3; axis++) begin
        in_value[axis] <= inv_value(axis_dir(ray_data[95:48], axis));
      end
    end
  end

  // closed groups waiting to stream
  logic [6:0] group_size [GROUP_SLOTS];
  logic [2:0] gq_wptr;
  logic [2:0] gq_rptr;
  logic [3:0] gq_used;
  logic [3:0] gq_used_next;

  // staging port arbitration
  logic read_plan;
  logic read_go;
  logic write_go;

  assign read_go = read_plan & (gq_used != 4'd0);
  assign write_go = in_valid & ~read_go;

  // staging memory
  logic [7:0]   st_wptr;
  logic [7:0]   st_rptr;
  logic [8:0]   st_used;
  logic [8:0]   st_used_next;
  logic [127:0] st_rdata;

  dsc_sram_256x128 u_staging (
    .clk(clk),
    .run(run3),
    .scan_en(scan_en),
    .ce(write_go | read_go),
    .we(write_go),
    .addr(write_go ? st_wptr : st_rptr),
    .wdata(in_ray),
    .rdata(st_rdata)
  );

  assign st_used_next = st_used + {8'd0, write_go} - {8'd0, read_go};

  // open group descriptor
  logic               acc_open;
  logic [6:0]         acc_count;
  logic [6:0]         count_next;
  logic               group_close;
  logic               push_pending;
  logic [15:0]        omin [3];
  logic [15:0]        omax [3];
  inv_dir_t           imin [3];
  inv_dir_t           imax [3];
  logic signed [27:0] imin_value [3];
  logic signed [27:0] imax_value [3];
  logic [15:0]        tmin;
  logic [15:0]        tmax;
  logic [15:0]        in_origin [3];

  assign in_origin[0] = in_ray.origin_x;
  assign in_origin[1] = in_ray.origin_y;
  assign in_origin[2] = in_ray.origin_z;

  assign count_next = acc_open ? acc_count + 7'd1 : 7'd1;
  assign group_close = write_go & (in_last | (count_next == 7'(GROUP_RAYS)));
  assign err_group_overflow = group_close & ~in_last & run3;

  // Ties keep the earlier ray, so only a strictly smaller or greater value replaces a bound.
  always_ff @(posedge gclk) begin
    if (write_go) begin
      acc_count <= count_next;
      for (int axis = 0; axis < 3; axis++) begin
        if (!acc_open || signed'(in_origin[axis]) < signed'(omin[axis])) begin
          omin[axis] <= in_origin[axis];
        end
        if (!acc_open || signed'(in_origin[axis]) > signed'(omax[axis])) begin
          omax[axis] <= in_origin[axis];
        end
        if (!acc_open || in_value[axis] < imin_value[axis]) begin
          imin[axis] <= axis_dir(in_ray[95:48], axis);
          imin_value[axis] <= in_value[axis];
        end
        if (!acc_open || in_value[axis] > imax_value[axis]) begin
          imax[axis] <= axis_dir(in_ray[95:48], axis);
          imax_value[axis] <= in_value[axis];
        end
      end
      if (!acc_open || in_ray.t_min < tmin) tmin <= in_ray.t_min;
      if (!acc_open || in_ray.t_max > tmax) tmax <= in_ray.t_max;
    end
  end

  // group bounds memory
  logic [5:0]   bd_wptr;
  logic [5:0]   bd_rptr;
  logic [6:0]   bd_used;
  logic [6:0]   bd_used_next;
  logic         bd_read;
  logic         bd_arrive;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] bd_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  group_desc_t  push_word;

  assign push_word = '{
    reserved: '0,
    ray_count: acc_count,
    t_max: tmax,
    t_min: tmin,
    imax_z: imax[2],
    imax_y: imax[1],
    imax_x: imax[0],
    imin_z: imin[2],
    imin_y: imin[1],
    imin_x: imin[0],
    omax_z: omax[2],
    omax_y: omax[1],
    omax_x: omax[0],
    omin_z: omin[2],
    omin_y: omin[1],
    omin_x: omin[0]
  };

  // A push overwrites the read data, so a descriptor is read only while the output register is empty
  // and is captured on the very next edge.
  assign bd_read = ~push_pending & (bd_used != 7'd0) & ~desc_valid & ~bd_arrive;
  assign bd_used_next = bd_used + {6'd0, push_pending} - {6'd0, bd_read};

  dsc_sram_64x256 u_bounds (
    .clk(clk),
    .run(run3),
    .scan_en(scan_en),
    .ce(push_pending | bd_read),
    .we(push_pending),
    .addr(push_pending ? bd_wptr : bd_rptr),
    .wdata(push_word),
    .rdata(bd_rdata)
  );

  // the reserved bits are zero in every pushed word
  logic [230:0] desc_q;

  always_ff @(posedge gclk) begin
    if (bd_arrive) begin
      desc_q <= bd_rdata[230:0];
    end
  end

  assign desc = {25'd0, desc_q};

  // streaming order
  logic [5:0] stream_index;
  logic       stream_last;
  logic       gq_pop;

  assign stream_last = ({1'b0, stream_index} + 7'd1 == group_size[gq_rptr]);
  assign gq_pop = read_go & stream_last;
  assign gq_used_next = gq_used + {3'd0, push_pending} - {3'd0, gq_pop};

  always_ff @(posedge gclk) begin
    if (push_pending) begin
      group_size[gq_wptr] <= acc_count;
    end
  end

  // ray output buffer, filled one cycle after each read
  localparam int OUT_WORDS = 4;

  logic         rd_arrive;
  logic [5:0]   rd_slot;
  logic         rd_last;
  logic [127:0] out_data [OUT_WORDS];
  logic [5:0]   out_slot [OUT_WORDS];
  logic         out_last [OUT_WORDS];
  logic [1:0]   out_wptr;
  logic [1:0]   out_rptr;
  logic [2:0]   out_used;
  logic         out_take;

  assign load_valid = (out_used != 3'd0);
  assign load_slot = out_slot[out_rptr];
  assign load_last = out_last[out_rptr];
  assign load_data = out_data[out_rptr];
  assign out_take = load_valid & load_ready;

  always_ff @(posedge gclk) begin
    if (read_go) begin
      rd_slot <= stream_index;
      rd_last <= stream_last;
    end
    if (rd_arrive) begin
      out_slot[out_wptr] <= rd_slot;
      out_last[out_wptr] <= rd_last;
      out_data[out_wptr] <= st_rdata;
    end
  end

  // Reads are planned a cycle ahead so that ray_ready can come from a register. A read is planned only
  // if the buffer has room for it when nothing is taken meanwhile, so the plan needs no signal from the
  // tile bus, and four words still let the bus take a ray in every cycle. The plan does not see whether
  // the current read ends the last closed group, which keeps the slot compare off this path, so such a
  // plan is dropped in its cycle.
  logic       in_valid_next;
  logic       read_plan_next;
  logic       ready_next;
  logic       push_pending_next;

  assign in_valid_next = accept | (in_valid & ~write_go);
  assign push_pending_next = group_close;
  assign read_plan_next = ((gq_used != 4'd0) | push_pending)
                        & (out_used + {2'd0, rd_arrive} + {2'd0, read_go} < 3'(OUT_WORDS));

  // Room is checked against fixed limits, which leave space for the rays already past the port, for a
  // group closed but not yet pushed and for the ray that ready_q lets in.
  assign ready_next = ~core_rst
                    & (st_used < 9'(STAGING_WORDS - 2))
                    & (gq_used < 4'(GROUP_SLOTS - 3))
                    & (bd_used < 7'(BOUNDS_WORDS - 3))
                    & ~(in_valid_next & read_plan_next);

  // control state
  always_ff @(posedge gclk) begin
    if (rst2) begin
      ready_q <= 1'b0;
      in_valid <= 1'b0;
      read_plan <= 1'b0;
      st_wptr <= '0;
      st_rptr <= '0;
      st_used <= '0;
      acc_open <= 1'b0;
      push_pending <= 1'b0;
      bd_wptr <= '0;
      bd_rptr <= '0;
      bd_used <= '0;
      bd_arrive <= 1'b0;
      desc_valid <= 1'b0;
      gq_wptr <= '0;
      gq_rptr <= '0;
      gq_used <= '0;
      stream_index <= '0;
      rd_arrive <= 1'b0;
      out_wptr <= '0;
      out_rptr <= '0;
      out_used <= '0;
    end else begin
      ready_q <= ready_next;
      in_valid <= in_valid_next;
      read_plan <= read_plan_next;
      st_used <= st_used_next;
      if (write_go) begin
        st_wptr <= st_wptr + 8'd1;
        acc_open <= ~group_close;
      end
      if (read_go) begin
        st_rptr <= st_rptr + 8'd1;
        stream_index <= stream_last ? 6'd0 : stream_index + 6'd1;
      end
      push_pending <= push_pending_next;
      if (push_pending) begin
        bd_wptr <= bd_wptr + 6'd1;
        gq_wptr <= gq_wptr + 3'd1;
      end
      if (bd_read) begin
        bd_rptr <= bd_rptr + 6'd1;
      end
      bd_used <= bd_used_next;
      bd_arrive <= bd_read;
      if (bd_arrive) begin
        desc_valid <= 1'b1;
      end else if (desc_ready) begin
        desc_valid <= 1'b0;
      end
      if (gq_pop) begin
        gq_rptr <= gq_rptr + 3'd1;
      end
      gq_used <= gq_used_next;
      rd_arrive <= read_go;
      if (rd_arrive) begin
        out_wptr <= out_wptr + 2'd1;
      end
      if (out_take) begin
        out_rptr <= out_rptr + 2'd1;
      end
      out_used <= out_used + {2'd0, rd_arrive} - {2'd0, out_take};
    end
  end

  assign work = ray_valid | ~ready_q | in_valid | read_go | push_pending | (bd_used != 7'd0) | bd_arrive
              | (desc_valid & desc_ready) | (gq_used != 4'd0) | rd_arrive | load_valid;

  assign idle = ~in_valid & ~acc_open & ~push_pending & (st_used == 9'd0) & (bd_used == 7'd0) & ~bd_arrive
              & ~desc_valid & ~rd_arrive & ~load_valid;

endmodule
