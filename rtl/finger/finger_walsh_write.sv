// Walsh-buffer write port and the tags of its four user regions.
// Walsh chip m of the slot goes to word 64r + m, r being the user mod 4, and
// the region is tagged at the slot load with the user and whether an update
// may follow. A later cfg_ write to that user's weights, delay or flags clears
// the tag, and so does the update that uses it.
module finger_walsh_write (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        walsh_valid,
  input  logic [5:0]  walsh_index,
  input  logic [63:0] walsh_chip,
  input  logic        slot_load,
  input  logic [5:0]  slot_user,
  input  logic        tag_valid,

  // clearing
  input  logic        state_clear,
  input  logic [5:0]  state_clear_user,
  input  logic [63:0] flag_change,
  input  logic        update_clear,
  input  logic [1:0]  update_region,

  // look-ups for the weight update
  input  logic [5:0]  lookup_user,
  input  logic [5:0]  check_user,
  output logic        lookup_match,
  output logic        check_match,

  output logic        write_enable,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data,
  output logic        stage_active
);

  logic       region_valid [4];
  logic [3:0] region_user [4];

  // port A registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_enable <= 1'b0;
    else
      write_enable <= walsh_valid;
  end

  always_ff @(posedge clk) begin
    if (walsh_valid)
      write_addr <= {slot_user[1:0], walsh_index};
  end

  // also the beamformer's copy of the Walsh chip
  always_ff @(posedge gated_clk) begin
    if (walsh_valid)
      write_data <= walsh_chip;
  end

  // region tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int region = 0; region < 4; region++) begin
        region_valid[region] <= 1'b0;
        region_user[region] <= '0;
      end
    end else begin
      for (int region = 0; region < 4; region++) begin
        if (slot_load && slot_user[1:0] == 2'(region)) begin
          region_valid[region] <= tag_valid;
          region_user[region] <= slot_user[5:2];
        end else if (update_clear && update_region == 2'(region)) begin
          region_valid[region] <= 1'b0;
        end else if (state_clear && state_clear_user == {region_user[region], 2'(region)}) begin
          region_valid[region] <= 1'b0;
        end else if (flag_change[{region_user[region], 2'(region)}]) begin
          region_valid[region] <= 1'b0;
        end
      end
    end
  end

  assign lookup_match = region_valid[lookup_user[1:0]] & (region_user[lookup_user[1:0]] == lookup_user[5:2]);
  assign check_match = region_valid[check_user[1:0]] & (region_user[check_user[1:0]] == check_user[5:2]);

  assign stage_active = walsh_valid;

endmodule
