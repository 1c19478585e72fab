// ============================================================================
// doppler_precomp.sv - per-beam NCO, rotation and 8-bit requantization
// ============================================================================

module doppler_precomp
  import ashtabula_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                release_pulse,
  input  logic                aligned,
  input  logic                smp_valid,
  input  logic [31:0]         smp_data,
  input  logic                smp_ctrl,
  input  logic [BEAM_W-1:0]   smp_beam,
  input  logic [INDEX_W-1:0]  smp_index,
  input  logic [3:0]          requant_shift,
  input  logic                nco_write,
  input  logic [BEAM_W-1:0]   nco_beam,
  input  logic [31:0]         nco_wdata,
  input  logic [BEAM_W-1:0]   nco_read_beam,
  output logic [31:0]         nco_rdata,
  output logic                x_valid,
  output logic [SAMPLE_W-1:0] x_i,
  output logic [SAMPLE_W-1:0] x_q,
  output logic [BEAM_W-1:0]   x_beam,
  output logic [INDEX_W-1:0]  x_index
);

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // Cycles after the input strobe. One 17x8 multiplier forms the eight
  // partial products of the rotation in cycles 3 to 10, and the output
  // strobe follows the input strobe by LATENCY cycles.
  localparam int RING_ADVANCE   = 1;
  localparam int LOOKUP_SINE    = 1;
  localparam int LOOKUP_COSINE  = 2;
  localparam int FIRST_OPERAND  = 2;
  localparam int LAST_OPERAND   = 9;
  localparam int OUTPUT_STAGE   = 13;
  localparam int LATENCY        = OUTPUT_STAGE + 1;

  localparam int ACCUMULATOR_W  = 34;
  localparam int SCALED_W       = ACCUMULATOR_W - 15;
  localparam int TERM_PRODUCT_W = 26;
  localparam int TABLE_W        = 15;
  localparam int ANGLE_W        = 10;

  logic [LATENCY-1:1] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-2:1], smp_valid};
    end
  end

  // ==========================================================================
  // Frequency ring
  // ==========================================================================
  // Stage 0 is the head. The tags start in strobe order, so the head holds
  // beam 0 after reset.
  logic [31:0]       frequency          [NUM_BEAMS];
  logic [BEAM_W-1:0] frequency_tag      [NUM_BEAMS];
  logic [31:0]       frequency_next     [NUM_BEAMS];
  logic [BEAM_W-1:0] frequency_tag_next [NUM_BEAMS];
  logic              frequency_advance;

  // The rings turn in the cycle after the strobe. While not aligned the
  // frequency ring turns until beam 0 is at the head and parks there, so the
  // first strobe after a release finds its own beam.
  assign frequency_advance = stage_valid[RING_ADVANCE] || (!aligned && frequency_tag[0] != '0);

  // A write is matched on the next state, so it is kept when the ring turns
  // in the same cycle.
  logic [NUM_BEAMS-1:0] write_match;
  logic [NUM_BEAMS-1:0] write_match_next;

  always_comb begin
    for (int stage = 0; stage < NUM_BEAMS; stage++) begin
      write_match[stage] = nco_write && frequency_tag[stage] == nco_beam;
    end
    for (int stage = 0; stage < NUM_BEAMS; stage++) begin
      if (frequency_advance) begin
        frequency_next[stage]     = frequency[(stage + 1) % NUM_BEAMS];
        frequency_tag_next[stage] = frequency_tag[(stage + 1) % NUM_BEAMS];
        write_match_next[stage]   = write_match[(stage + 1) % NUM_BEAMS];
      end else begin
        frequency_next[stage]     = frequency[stage];
        frequency_tag_next[stage] = frequency_tag[stage];
        write_match_next[stage]   = write_match[stage];
      end
      if (write_match_next[stage]) begin
        frequency_next[stage] = nco_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < NUM_BEAMS; stage++) begin
      if (!rst_n) begin
        frequency[stage]     <= '0;
        frequency_tag[stage] <= BEAM_W'(4 * (stage % NUM_LANES) + stage / NUM_LANES);
      end else begin
        frequency[stage]     <= frequency_next[stage];
        frequency_tag[stage] <= frequency_tag_next[stage];
      end
    end
  end

  // Register read
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    for (int stage = 0; stage < NUM_BEAMS; stage++) begin
      read_word = read_word | (frequency[stage] & {32{frequency_tag[stage] == nco_read_beam}});
    end
  end

  always_ff @(posedge clk) begin
    nco_rdata <= read_word;
  end

  // ==========================================================================
  // Phase ring
  // ==========================================================================
  // The release does not clear the ring. Instead, the first 16 strobes after
  // it, one for each beam, read the head as zero, which leaves every stage
  // written from a zero phase.
  logic [31:0] phase [NUM_BEAMS];
  logic [4:0]  fresh_count;
  logic [31:0] head_phase;
  logic [16:0] phase_low_sum;
  logic [15:0] phase_high_sum;
  logic        phase_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || release_pulse) begin
      fresh_count <= '0;
    end else if (smp_valid && fresh_count != 5'(NUM_BEAMS)) begin
      fresh_count <= fresh_count + 5'd1;
    end
  end

  assign head_phase = (fresh_count == 5'(NUM_BEAMS)) ? phase[0] : '0;

  // The sum is formed at the strobe from the frequency of that cycle, as two
  // halves, and enters the tail one cycle later with the carry between them.
  always_ff @(posedge clk) begin
    if (smp_valid) begin
      phase_low_sum  <= {1'b0, head_phase[15:0]} + {1'b0, frequency[0][15:0]};
      phase_high_sum <= head_phase[31:16] + frequency[0][31:16];
    end
  end

  clock_gate phase_clock_gate (
    .clk       (clk),
    .enable    (stage_valid[RING_ADVANCE]),
    .scan_en   (scan_en),
    .gated_clk (phase_clk)
  );

  // Odd stages hold the complement. The library flops have only an
  // inverting output, so a plain shift would cost an inverter per bit.
  always_ff @(posedge phase_clk) begin
    for (int stage = 0; stage < NUM_BEAMS - 1; stage++) begin
      phase[stage] <= ~phase[stage + 1];
    end
    phase[NUM_BEAMS - 1] <= ~{phase_high_sum + 16'(phase_low_sum[16]), phase_low_sum[15:0]};
  end

  // ==========================================================================
  // Sample capture
  // ==========================================================================
  logic [ANGLE_W-1:0] angle;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic [8:0]         sine_index;
  logic [8:0]         cosine_index;
  logic               sine_negative;
  logic               cosine_negative;
  logic [BEAM_W-1:0]  held_beam;
  logic [INDEX_W-1:0] held_index;
  logic [3:0]         held_shift;

  assign angle = head_phase[31:32-ANGLE_W];

  // Control words enter as zero samples and still advance the phase
  always_ff @(posedge clk) begin
    if (smp_valid) begin
      sample_i        <= smp_ctrl ? '0 : smp_data[31:16];
      sample_q        <= smp_ctrl ? '0 : smp_data[15:0];
      sine_index      <= angle[8] ? 9'd256 - {1'b0, angle[7:0]} : {1'b0, angle[7:0]};
      cosine_index    <= angle[8] ? {1'b0, angle[7:0]} : 9'd256 - {1'b0, angle[7:0]};
      sine_negative   <= angle[9];
      cosine_negative <= angle[9] ^ angle[8];
      held_beam       <= smp_beam;
      held_index      <= smp_index;
      held_shift      <= requant_shift;
    end
  end

  // ==========================================================================
  // Sine and cosine lookup
  // ==========================================================================
  // Quarter-wave sine, floor(32767 sin(2 pi k / 1024) + 0.5) for k = 0 to 256
  function automatic logic [TABLE_W-1:0] quarter_sine(input logic [8:0] index);
    case (index)
      9'd0:   return 15'd0;
      9'd1:   return 15'd201;
      9'd2:   return 15'd402;
      9'd3:   return 15'd603;
      9'd4:   return 15'd804;
      9'd5:   return 15'd1005;
      9'd6:   return 15'd1206;
      9'd7:   return 15'd1407;
      9'd8:   return 15'd1608;
      9'd9:   return 15'd1809;
      9'd10:  return 15'd2009;
      9'd11:  return 15'd2210;
      9'd12:  return 15'd2410;
      9'd13:  return 15'd2611;
      9'd14:  return 15'd2811;
      9'd15:  return 15'd3012;
      9'd16:  return 15'd3212;
      9'd17:  return 15'd3412;
      9'd18:  return 15'd3612;
      9'd19:  return 15'd3811;
      9'd20:  return 15'd4011;
      9'd21:  return 15'd4210;
      9'd22:  return 15'd4410;
      9'd23:  return 15'd4609;
      9'd24:  return 15'd4808;
      9'd25:  return 15'd5007;
      9'd26:  return 15'd5205;
      9'd27:  return 15'd5404;
      9'd28:  return 15'd5602;
      9'd29:  return 15'd5800;
      9'd30:  return 15'd5998;
      9'd31:  return 15'd6195;
      9'd32:  return 15'd6393;
      9'd33:  return 15'd6590;
      9'd34:  return 15'd6786;
      9'd35:  return 15'd6983;
      9'd36:  return 15'd7179;
      9'd37:  return 15'd7375;
      9'd38:  return 15'd7571;
      9'd39:  return 15'd7767;
      9'd40:  return 15'd7962;
      9'd41:  return 15'd8157;
      9'd42:  return 15'd8351;
      9'd43:  return 15'd8545;
      9'd44:  return 15'd8739;
      9'd45:  return 15'd8933;
      9'd46:  return 15'd9126;
      9'd47:  return 15'd9319;
      9'd48:  return 15'd9512;
      9'd49:  return 15'd9704;
      9'd50:  return 15'd9896;
      9'd51:  return 15'd10087;
      9'd52:  return 15'd10278;
      9'd53:  return 15'd10469;
      9'd54:  return 15'd10659;
      9'd55:  return 15'd10849;
      9'd56:  return 15'd11039;
      9'd57:  return 15'd11228;
      9'd58:  return 15'd11417;
      9'd59:  return 15'd11605;
      9'd60:  return 15'd11793;
      9'd61:  return 15'd11980;
      9'd62:  return 15'd12167;
      9'd63:  return 15'd12353;
      9'd64:  return 15'd12539;
      9'd65:  return 15'd12725;
      9'd66:  return 15'd12910;
      9'd67:  return 15'd13094;
      9'd68:  return 15'd13279;
      9'd69:  return 15'd13462;
      9'd70:  return 15'd13645;
      9'd71:  return 15'd13828;
      9'd72:  return 15'd14010;
      9'd73:  return 15'd14191;
      9'd74:  return 15'd14372;
      9'd75:  return 15'd14553;
      9'd76:  return 15'd14732;
      9'd77:  return 15'd14912;
      9'd78:  return 15'd15090;
      9'd79:  return 15'd15269;
      9'd80:  return 15'd15446;
      9'd81:  return 15'd15623;
      9'd82:  return 15'd15800;
      9'd83:  return 15'd15976;
      9'd84:  return 15'd16151;
      9'd85:  return 15'd16325;
      9'd86:  return 15'd16499;
      9'd87:  return 15'd16673;
      9'd88:  return 15'd16846;
      9'd89:  return 15'd17018;
      9'd90:  return 15'd17189;
      9'd91:  return 15'd17360;
      9'd92:  return 15'd17530;
      9'd93:  return 15'd17700;
      9'd94:  return 15'd17869;
      9'd95:  return 15'd18037;
      9'd96:  return 15'd18204;
      9'd97:  return 15'd18371;
      9'd98:  return 15'd18537;
      9'd99:  return 15'd18703;
      9'd100: return 15'd18868;
      9'd101: return 15'd19032;
      9'd102: return 15'd19195;
      9'd103: return 15'd19357;
      9'd104: return 15'd19519;
      9'd105: return 15'd19680;
      9'd106: return 15'd19841;
      9'd107: return 15'd20000;
      9'd108: return 15'd20159;
      9'd109: return 15'd20317;
      9'd110: return 15'd20475;
      9'd111: return 15'd20631;
      9'd112: return 15'd20787;
      9'd113: return 15'd20942;
      9'd114: return 15'd21096;
      9'd115: return 15'd21250;
      9'd116: return 15'd21403;
      9'd117: return 15'd21554;
      9'd118: return 15'd21705;
      9'd119: return 15'd21856;
      9'd120: return 15'd22005;
      9'd121: return 15'd22154;
      9'd122: return 15'd22301;
      9'd123: return 15'd22448;
      9'd124: return 15'd22594;
      9'd125: return 15'd22739;
      9'd126: return 15'd22884;
      9'd127: return 15'd23027;
      9'd128: return 15'd23170;
      9'd129: return 15'd23311;
      9'd130: return 15'd23452;
      9'd131: return 15'd23592;
      9'd132: return 15'd23731;
      9'd133: return 15'd23870;
      9'd134: return 15'd24007;
      9'd135: return 15'd24143;
      9'd136: return 15'd24279;
      9'd137: return 15'd24413;
      9'd138: return 15'd24547;
      9'd139: return 15'd24680;
      9'd140: return 15'd24811;
      9'd141: return 15'd24942;
      9'd142: return 15'd25072;
      9'd143: return 15'd25201;
      9'd144: return 15'd25329;
      9'd145: return 15'd25456;
      9'd146: return 15'd25582;
      9'd147: return 15'd25708;
      9'd148: return 15'd25832;
      9'd149: return 15'd25955;
      9'd150: return 15'd26077;
      9'd151: return 15'd26198;
      9'd152: return 15'd26319;
      9'd153: return 15'd26438;
      9'd154: return 15'd26556;
      9'd155: return 15'd26674;
      9'd156: return 15'd26790;
      9'd157: return 15'd26905;
      9'd158: return 15'd27019;
      9'd159: return 15'd27133;
      9'd160: return 15'd27245;
      9'd161: return 15'd27356;
      9'd162: return 15'd27466;
      9'd163: return 15'd27575;
      9'd164: return 15'd27683;
      9'd165: return 15'd27790;
      9'd166: return 15'd27896;
      9'd167: return 15'd28001;
      9'd168: return 15'd28105;
      9'd169: return 15'd28208;
      9'd170: return 15'd28310;
      9'd171: return 15'd28411;
      9'd172: return 15'd28510;
      9'd173: return 15'd28609;
      9'd174: return 15'd28706;
      9'd175: return 15'd28803;
      9'd176: return 15'd28898;
      9'd177: return 15'd28992;
      9'd178: return 15'd29085;
      9'd179: return 15'd29177;
      9'd180: return 15'd29268;
      9'd181: return 15'd29358;
      9'd182: return 15'd29447;
      9'd183: return 15'd29534;
      9'd184: return 15'd29621;
      9'd185: return 15'd29706;
      9'd186: return 15'd29791;
      9'd187: return 15'd29874;
      9'd188: return 15'd29956;
      9'd189: return 15'd30037;
      9'd190: return 15'd30117;
      9'd191: return 15'd30195;
      9'd192: return 15'd30273;
      9'd193: return 15'd30349;
      9'd194: return 15'd30424;
      9'd195: return 15'd30498;
      9'd196: return 15'd30571;
      9'd197: return 15'd30643;
      9'd198: return 15'd30714;
      9'd199: return 15'd30783;
      9'd200: return 15'd30852;
      9'd201: return 15'd30919;
      9'd202: return 15'd30985;
      9'd203: return 15'd31050;
      9'd204: return 15'd31113;
      9'd205: return 15'd31176;
      9'd206: return 15'd31237;
      9'd207: return 15'd31297;
      9'd208: return 15'd31356;
      9'd209: return 15'd31414;
      9'd210: return 15'd31470;
      9'd211: return 15'd31526;
      9'd212: return 15'd31580;
      9'd213: return 15'd31633;
      9'd214: return 15'd31685;
      9'd215: return 15'd31736;
      9'd216: return 15'd31785;
      9'd217: return 15'd31833;
      9'd218: return 15'd31880;
      9'd219: return 15'd31926;
      9'd220: return 15'd31971;
      9'd221: return 15'd32014;
      9'd222: return 15'd32057;
      9'd223: return 15'd32098;
      9'd224: return 15'd32137;
      9'd225: return 15'd32176;
      9'd226: return 15'd32213;
      9'd227: return 15'd32250;
      9'd228: return 15'd32285;
      9'd229: return 15'd32318;
      9'd230: return 15'd32351;
      9'd231: return 15'd32382;
      9'd232: return 15'd32412;
      9'd233: return 15'd32441;
      9'd234: return 15'd32469;
      9'd235: return 15'd32495;
      9'd236: return 15'd32521;
      9'd237: return 15'd32545;
      9'd238: return 15'd32567;
      9'd239: return 15'd32589;
      9'd240: return 15'd32609;
      9'd241: return 15'd32628;
      9'd242: return 15'd32646;
      9'd243: return 15'd32663;
      9'd244: return 15'd32678;
      9'd245: return 15'd32692;
      9'd246: return 15'd32705;
      9'd247: return 15'd32717;
      9'd248: return 15'd32728;
      9'd249: return 15'd32737;
      9'd250: return 15'd32745;
      9'd251: return 15'd32752;
      9'd252: return 15'd32757;
      9'd253: return 15'd32761;
      9'd254: return 15'd32765;
      9'd255: return 15'd32766;
      9'd256: return 15'd32767;
      default: return '0;
    endcase
  endfunction

  // One table is read twice per sample, the sine first.
  logic [8:0]         table_index;
  logic [TABLE_W-1:0] sine_magnitude;
  logic [TABLE_W-1:0] cosine_magnitude;

  assign table_index = stage_valid[LOOKUP_SINE] ? sine_index : cosine_index;

  always_ff @(posedge clk) begin
    if (stage_valid[LOOKUP_SINE]) begin
      sine_magnitude <= quarter_sine(table_index);
    end
    if (stage_valid[LOOKUP_COSINE]) begin
      cosine_magnitude <= quarter_sine(table_index);
    end
  end

  // ==========================================================================
  // Operand selection
  // ==========================================================================
  // y_i = x_i c + x_q s and y_q = x_q c - x_i s, with each table value taken
  // as a low and a high byte. The sign of a term is put on its sample.
  //   cycles 2, 3:  x_q s  for y_i      cycles 6, 7:  x_i c  for y_i
  //   cycles 4, 5: -x_i s  for y_q      cycles 8, 9:  x_q c  for y_q
  logic signed [15:0] selected_sample;
  logic               selected_negative;
  logic [7:0]         selected_byte;
  logic signed [16:0] operand_sample;
  logic [7:0]         operand_byte;

  always_comb begin
    selected_sample   = sample_q;
    selected_negative = sine_negative;
    selected_byte     = sine_magnitude[7:0];
    if (stage_valid[FIRST_OPERAND + 1]) begin
      selected_byte = {1'b0, sine_magnitude[14:8]};
    end
    if (stage_valid[FIRST_OPERAND + 2]) begin
      selected_sample   = sample_i;
      selected_negative = !sine_negative;
    end
    if (stage_valid[FIRST_OPERAND + 3]) begin
      selected_sample   = sample_i;
      selected_negative = !sine_negative;
      selected_byte     = {1'b0, sine_magnitude[14:8]};
    end
    if (stage_valid[FIRST_OPERAND + 4]) begin
      selected_sample   = sample_i;
      selected_negative = cosine_negative;
      selected_byte     = cosine_magnitude[7:0];
    end
    if (stage_valid[FIRST_OPERAND + 5]) begin
      selected_sample   = sample_i;
      selected_negative = cosine_negative;
      selected_byte     = {1'b0, cosine_magnitude[14:8]};
    end
    if (stage_valid[FIRST_OPERAND + 6]) begin
      selected_negative = cosine_negative;
      selected_byte     = cosine_magnitude[7:0];
    end
    if (stage_valid[LAST_OPERAND]) begin
      selected_negative = cosine_negative;
      selected_byte     = {1'b0, cosine_magnitude[14:8]};
    end
  end

  always_ff @(posedge clk) begin
    operand_sample <= selected_negative ? -17'(selected_sample) : 17'(selected_sample);
    operand_byte   <= selected_byte;
  end

  // ==========================================================================
  // Multiply
  // ==========================================================================
  // The byte is taken as two nibbles whose products are joined in the next
  // stage, so no stage holds a whole 17x8 multiply.
  localparam int NIBBLE_PRODUCT_W = 22;

  logic signed [NIBBLE_PRODUCT_W-1:0] product_low;
  logic signed [NIBBLE_PRODUCT_W-1:0] product_high;

  always_ff @(posedge clk) begin
    product_low  <= operand_sample * $signed({1'b0, operand_byte[3:0]});
    product_high <= operand_sample * $signed({1'b0, operand_byte[7:4]});
  end

  // ==========================================================================
  // Accumulate
  // ==========================================================================
  // The nibble products are joined and aligned one cycle ahead of the sum.
  // The first term of each sum starts from the rounding constant
  // 2^(14 + requant_shift) instead of zero. The shift is taken with the
  // sample, so a register write never splits one sample.
  localparam int TERM_STAGE   = FIRST_OPERAND + 2;
  localparam int ACCUMULATE_I = FIRST_OPERAND + 3;
  localparam int ACCUMULATE_Q = FIRST_OPERAND + 5;

  logic signed [TERM_PRODUCT_W-1:0] product;
  logic                             product_high_byte;
  logic [ACCUMULATOR_W-1:0]         term;
  logic [ACCUMULATOR_W-1:0]         rounding;
  logic [ACCUMULATOR_W-1:0]         base_i;
  logic [ACCUMULATOR_W-1:0]         base_q;
  logic [ACCUMULATOR_W-1:0]         sum_i;
  logic [ACCUMULATOR_W-1:0]         sum_q;
  logic                             term_to_i;
  logic                             term_to_q;

  assign product           = TERM_PRODUCT_W'(product_low) + (TERM_PRODUCT_W'(product_high) <<< 4);
  assign product_high_byte = stage_valid[TERM_STAGE + 1] || stage_valid[TERM_STAGE + 3]
                          || stage_valid[TERM_STAGE + 5] || stage_valid[TERM_STAGE + 7];

  always_ff @(posedge clk) begin
    term <= product_high_byte ? ACCUMULATOR_W'(product) << 8 : ACCUMULATOR_W'(product);
  end

  assign rounding  = ACCUMULATOR_W'(1) << (5'd14 + 5'(held_shift));
  assign term_to_i = stage_valid[ACCUMULATE_I] || stage_valid[ACCUMULATE_I + 1]
                  || stage_valid[ACCUMULATE_I + 4] || stage_valid[ACCUMULATE_I + 5];
  assign term_to_q = stage_valid[ACCUMULATE_Q] || stage_valid[ACCUMULATE_Q + 1]
                  || stage_valid[ACCUMULATE_Q + 4] || stage_valid[ACCUMULATE_Q + 5];
  assign base_i    = stage_valid[ACCUMULATE_I] ? rounding : sum_i;
  assign base_q    = stage_valid[ACCUMULATE_Q] ? rounding : sum_q;

  always_ff @(posedge clk) begin
    if (term_to_i) begin
      sum_i <= base_i + term;
    end
    if (term_to_q) begin
      sum_q <= base_q + term;
    end
  end

  // ==========================================================================
  // Requantize
  // ==========================================================================
  logic signed [SCALED_W-1:0] scaled_i;
  logic signed [SCALED_W-1:0] scaled_q;
  logic [3:0]                 output_shift;

  assign scaled_i = $signed(sum_i[ACCUMULATOR_W-1:15]) >>> output_shift;
  assign scaled_q = $signed(sum_q[ACCUMULATOR_W-1:15]) >>> output_shift;

  function automatic logic [SAMPLE_W-1:0] saturate(input logic signed [SCALED_W-1:0] value);
    if (value > SCALED_W'(127)) begin
      return 8'sd127;
    end
    if (value < -SCALED_W'(127)) begin
      return -8'sd127;
    end
    return value[SAMPLE_W-1:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= stage_valid[OUTPUT_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[OUTPUT_STAGE]) begin
      x_i <= saturate(scaled_i);
      x_q <= saturate(scaled_q);
    end
  end

  // Beam, index and shift are copied once before the next strobe overwrites
  // them
  always_ff @(posedge clk) begin
    if (stage_valid[LAST_OPERAND - 1]) begin
      x_beam       <= held_beam;
      x_index      <= held_index;
      output_shift <= held_shift;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // The head of the frequency ring belongs to the beam of every strobe
  always_ff @(posedge clk) begin
    if (rst_n && smp_valid) begin
      assert (aligned);
      assert (frequency_tag[0] == smp_beam);
    end
  end

endmodule
