// Segment format constants shared by the encoder, decoder and model
package rfc_pkg;

  localparam int CANDIDATE_MAX = 6;
  localparam int COEFFICIENT_COUNT = 16;
  localparam int PAYLOAD_BITS = 61;
  localparam int ERROR_BITS = 11;

  localparam logic [2:0] FORMAT_RESERVED = 3'd6;
  localparam logic [2:0] FORMAT_BITPLANE = 3'd7;

  // Candidate table
  function automatic int dc_shift(input int candidate);
    case (candidate)
      0: return 2;
      1: return 3;
      default: return 4;
    endcase
  endfunction

  function automatic int dc_width(input int candidate);
    case (candidate)
      0: return 10;
      1: return 9;
      default: return 8;
    endcase
  endfunction

  function automatic int ac_shift(input int candidate);
    return candidate + 1;
  endfunction

  // Zone of coefficient n = 4u + v is u + v
  function automatic int zone(input int coefficient);
    return (coefficient / 4) + (coefficient % 4);
  endfunction

  function automatic int zone_width(input int candidate, input int zone_index);
    case (candidate)
      0: case (zone_index)
           1: return 5;
           2: return 4;
           3: return 3;
           4: return 2;
           5: return 2;
           default: return 0;
         endcase
      1: case (zone_index)
           1: return 6;
           2: return 5;
           3: return 3;
           4: return 2;
           5: return 2;
           default: return 1;
         endcase
      2: case (zone_index)
           1: return 7;
           2: return 5;
           3: return 3;
           4: return 2;
           5: return 2;
           default: return 1;
         endcase
      3: case (zone_index)
           1: return 7;
           2: return 5;
           3: return 4;
           4: return 2;
           5: return 1;
           default: return 0;
         endcase
      4: case (zone_index)
           1: return 7;
           2: return 5;
           3: return 4;
           4: return 2;
           default: return 0;
         endcase
      default: case (zone_index)
           1: return 6;
           2: return 5;
           3: return 4;
           4: return 3;
           default: return 0;
         endcase
    endcase
  endfunction

  // Field width of coefficient n; the DC field is unsigned
  function automatic int field_width(input int candidate, input int coefficient);
    if (coefficient == 0)
      return dc_width(candidate);
    return zone_width(candidate, zone(coefficient));
  endfunction

  function automatic int field_shift(input int candidate, input int coefficient);
    if (coefficient == 0)
      return dc_shift(candidate);
    return ac_shift(candidate);
  endfunction

  // Payload bit where field n starts
  function automatic int field_offset(input int candidate, input int coefficient);
    int offset;
    offset = 0;
    for (int index = 0; index < coefficient; index++)
      offset += field_width(candidate, index);
    return offset;
  endfunction

  // Bit-plane fallback pattern groups, index 0..7 in order
  function automatic logic [3:0] pattern(input int group, input int index);
    logic [3:0] table_a [8];
    logic [3:0] table_b [8];
    logic [3:0] table_c [8];
    table_a = '{4'h0, 4'hF, 4'h3, 4'hC, 4'h5, 4'hA, 4'h9, 4'h6};
    table_b = '{4'h0, 4'hF, 4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'hC};
    table_c = '{4'h0, 4'hF, 4'hE, 4'hD, 4'hB, 4'h7, 4'h5, 4'hA};
    case (group)
      0: return table_a[index];
      1: return table_b[index];
      default: return table_c[index];
    endcase
  endfunction

  // Expected constant of plane 7, 6 or 5 under bit-plane mode 0..3
  function automatic logic mode_plane(input int mode, input int plane);
    case (plane)
      7: return (mode == 2) || (mode == 3);
      6: return (mode == 1) || (mode == 3);
      default: return 1'b0;
    endcase
  endfunction

endpackage
