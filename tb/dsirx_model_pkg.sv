// DSI receiver reference model
package dsirx_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [7:0]  byte_q[$];
  typedef logic [23:0] pixel_q[$];

  // Register map
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_MODE          = 8'h01;
  localparam logic [7:0] REG_DISPLAY       = 8'h02;
  localparam logic [7:0] REG_SOFT_RESET    = 8'h03;
  localparam logic [7:0] REG_H_ACTIVE      = 8'h04;
  localparam logic [7:0] REG_H_FRONT       = 8'h05;
  localparam logic [7:0] REG_H_SYNC        = 8'h06;
  localparam logic [7:0] REG_H_BACK        = 8'h07;
  localparam logic [7:0] REG_V_ACTIVE      = 8'h08;
  localparam logic [7:0] REG_V_FRONT       = 8'h09;
  localparam logic [7:0] REG_V_SYNC        = 8'h0A;
  localparam logic [7:0] REG_V_BACK        = 8'h0B;
  localparam logic [7:0] REG_LINE_DELAY    = 8'h0C;
  localparam logic [7:0] REG_BG_GB         = 8'h0D;
  localparam logic [7:0] REG_BG_R          = 8'h0E;
  localparam logic [7:0] REG_IMAGE_ROW     = 8'h0F;
  localparam logic [7:0] REG_TE_CTRL       = 8'h10;
  localparam logic [7:0] REG_TE_LINE       = 8'h11;
  localparam logic [7:0] REG_CAL_CTRL      = 8'h12;
  localparam logic [7:0] REG_PIXEL_FORMAT  = 8'h13;
  localparam logic [7:0] REG_COL_START     = 8'h14;
  localparam logic [7:0] REG_COL_END       = 8'h15;
  localparam logic [7:0] REG_PAGE_START    = 8'h16;
  localparam logic [7:0] REG_PAGE_END      = 8'h17;
  localparam logic [7:0] REG_MAX_RETURN    = 8'h18;
  localparam logic [7:0] REG_ERROR         = 8'h19;
  localparam logic [7:0] REG_STATUS        = 8'h1A;
  localparam logic [7:0] REG_CAL_STATUS    = 8'h1B;
  localparam logic [7:0] REG_LANE_CODE01   = 8'h1C;
  localparam logic [7:0] REG_LANE_CODE23   = 8'h1D;
  localparam logic [7:0] REG_LS_LATENCY_LO = 8'h1E;
  localparam logic [7:0] REG_LS_LATENCY_HI = 8'h1F;
  localparam logic [7:0] REG_SCANLINE      = 8'h20;
  localparam logic [7:0] REG_POWER_MODE    = 8'h21;
  localparam logic [7:0] REG_POLARITY      = 8'h22;
  localparam int         REGISTER_COUNT    = 35;

  // POLARITY bits, one per panel output
  localparam int          POL_HSYNC       = 0;
  localparam int          POL_VSYNC       = 1;
  localparam int          POL_DE          = 2;
  localparam logic [15:0] POLARITY_BITS   = 16'h0007;
  localparam realtime     POLARITY_SETTLE = 5us;

  // Data types
  localparam logic [5:0] DT_VSS          = 6'h01;
  localparam logic [5:0] DT_VSE          = 6'h11;
  localparam logic [5:0] DT_HSS          = 6'h21;
  localparam logic [5:0] DT_HSE          = 6'h31;
  localparam logic [5:0] DT_EOT          = 6'h08;
  localparam logic [5:0] DT_NULL         = 6'h09;
  localparam logic [5:0] DT_BLANKING     = 6'h19;
  localparam logic [5:0] DT_RGB565       = 6'h0E;
  localparam logic [5:0] DT_RGB666P      = 6'h1E;
  localparam logic [5:0] DT_RGB666L      = 6'h2E;
  localparam logic [5:0] DT_RGB888       = 6'h3E;
  localparam logic [5:0] DT_GEN_WRITE2   = 6'h23;
  localparam logic [5:0] DT_GEN_LONG     = 6'h29;
  localparam logic [5:0] DT_GEN_READ1    = 6'h14;
  localparam logic [5:0] DT_DCS_WRITE0   = 6'h05;
  localparam logic [5:0] DT_DCS_WRITE1   = 6'h15;
  localparam logic [5:0] DT_DCS_LONG     = 6'h39;
  localparam logic [5:0] DT_DCS_READ     = 6'h06;
  localparam logic [5:0] DT_MAX_RETURN   = 6'h37;
  localparam logic [5:0] DT_ACK_ERROR    = 6'h02;
  localparam logic [5:0] DT_GEN_READ2_R  = 6'h12;
  localparam logic [5:0] DT_DCS_READ1_R  = 6'h21;
  localparam logic [5:0] DT_DCS_READ2_R  = 6'h22;
  localparam logic [5:0] DT_DCS_LONG_R   = 6'h1C;
  localparam logic [5:0] DT_GEN_LONG_R   = 6'h1A;

  // DCS commands
  localparam logic [7:0] DCS_SOFT_RESET        = 8'h01;
  localparam logic [7:0] DCS_GET_POWER_MODE    = 8'h0A;
  localparam logic [7:0] DCS_GET_PIXEL_FORMAT  = 8'h0C;
  localparam logic [7:0] DCS_DISPLAY_OFF       = 8'h28;
  localparam logic [7:0] DCS_DISPLAY_ON        = 8'h29;
  localparam logic [7:0] DCS_SET_COLUMN        = 8'h2A;
  localparam logic [7:0] DCS_SET_PAGE          = 8'h2B;
  localparam logic [7:0] DCS_WRITE_START       = 8'h2C;
  localparam logic [7:0] DCS_READ_START        = 8'h2E;
  localparam logic [7:0] DCS_TEAR_OFF          = 8'h34;
  localparam logic [7:0] DCS_TEAR_ON           = 8'h35;
  localparam logic [7:0] DCS_SET_PIXEL_FORMAT  = 8'h3A;
  localparam logic [7:0] DCS_WRITE_CONTINUE    = 8'h3C;
  localparam logic [7:0] DCS_READ_CONTINUE     = 8'h3E;
  localparam logic [7:0] DCS_SET_TEAR_SCANLINE = 8'h44;
  localparam logic [7:0] DCS_GET_SCANLINE      = 8'h45;

  // Error report and status bits
  localparam int ERR_SOT          = 0;
  localparam int ERR_SOT_SYNC     = 1;
  localparam int ERR_EOT_SYNC     = 2;
  localparam int ERR_ESCAPE_ENTRY = 3;
  localparam int ERR_LP_SYNC      = 4;
  localparam int ERR_FALSE_CTRL   = 6;
  localparam int ERR_CONTENTION   = 7;
  localparam int ERR_ECC_SINGLE   = 8;
  localparam int ERR_ECC_MULTI    = 9;
  localparam int ERR_CRC          = 10;
  localparam int ERR_DATA_TYPE    = 11;
  localparam int ERR_VC_INVALID   = 12;
  localparam int ERR_LENGTH       = 13;
  localparam int ERR_PROTOCOL     = 15;

  localparam int ST_UNDERRUN      = 0;
  localparam int ST_LINE_DROPPED  = 1;
  localparam int ST_LINE_REPLACED = 2;
  localparam int ST_WINDOW_REJECT = 3;
  localparam int ST_CAL_FAILED    = 4;
  localparam int ST_ULPS          = 5;

  // Line store geometry
  localparam int STORE_WORDS   = 8192;
  localparam int LINE_WORDS    = 720;
  localparam int IMAGE_ROWS    = 11;
  localparam int IMAGE_COLUMNS = 1920;

  typedef enum int {
    FMT_RGB888,
    FMT_RGB666_LOOSE,
    FMT_RGB666_PACKED,
    FMT_RGB565
  } pixel_format_e;

  // Header ECC
  function automatic logic [5:0] ecc_parity(logic [23:0] d);
    logic [5:0] p;
    p[0] = d[0]^d[1]^d[2]^d[4]^d[5]^d[7]^d[10]^d[11]^d[13]^d[16]^d[20]^d[21]^d[22]^d[23];
    p[1] = d[0]^d[1]^d[3]^d[4]^d[6]^d[8]^d[10]^d[12]^d[14]^d[17]^d[20]^d[21]^d[22]^d[23];
    p[2] = d[0]^d[2]^d[3]^d[5]^d[6]^d[9]^d[11]^d[12]^d[15]^d[18]^d[20]^d[21]^d[22];
    p[3] = d[1]^d[2]^d[3]^d[7]^d[8]^d[9]^d[13]^d[14]^d[15]^d[19]^d[20]^d[21]^d[23];
    p[4] = d[4]^d[5]^d[6]^d[7]^d[8]^d[9]^d[16]^d[17]^d[18]^d[19]^d[20]^d[22]^d[23];
    p[5] = d[10]^d[11]^d[12]^d[13]^d[14]^d[15]^d[16]^d[17]^d[18]^d[19]^d[21]^d[22]^d[23];
    return p;
  endfunction

  // Correct a header: 0 clean, 1 corrected, 2 uncorrectable
  function automatic int ecc_correct(inout logic [23:0] header, input logic [7:0] ecc);
    logic [5:0] syndrome;
    syndrome = ecc_parity(header) ^ ecc[5:0];
    if (syndrome == 6'd0)
      return 0;
    for (int i = 0; i < 24; i++) begin
      if (ecc_parity(24'd1 << i) == syndrome) begin
        header[i] = ~header[i];
        return 1;
      end
    end
    for (int i = 0; i < 6; i++)
      if (syndrome == 6'(1 << i))
        return 1;
    return 2;
  endfunction

  // Payload CRC-16, reflected 0x1021 from 0xFFFF
  function automatic logic [15:0] crc16(byte_q data);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (data[i]) begin
      crc ^= {8'h00, data[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 16'h8408) : (crc >> 1);
    end
    return crc;
  endfunction

  // Packet building
  function automatic byte_q short_packet(logic [5:0] dt, logic [7:0] data0, logic [7:0] data1,
                                         logic [1:0] vc = 2'd0);
    byte_q packet;
    logic [23:0] header;
    header = {data1, data0, vc, dt};
    packet.push_back(header[7:0]);
    packet.push_back(data0);
    packet.push_back(data1);
    packet.push_back({2'b00, ecc_parity(header)});
    return packet;
  endfunction

  function automatic byte_q long_packet(logic [5:0] dt, byte_q payload, logic [1:0] vc = 2'd0);
    byte_q packet;
    logic [15:0] count;
    logic [15:0] crc;
    count = 16'(payload.size());
    packet = short_packet(dt, count[7:0], count[15:8], vc);
    foreach (payload[i])
      packet.push_back(payload[i]);
    crc = crc16(payload);
    packet.push_back(crc[7:0]);
    packet.push_back(crc[15:8]);
    return packet;
  endfunction

  function automatic bit is_long_type(logic [5:0] dt);
    return dt[3:0] == 4'h9 || dt[3:0] == 4'hA || dt[3:0] == 4'hC || dt[3:0] == 4'hE;
  endfunction

  // Packet parsing
  class dsi_packet;
    logic [1:0]  vc;
    logic [5:0]  dt;
    logic [7:0]  data0;
    logic [7:0]  data1;
    logic [15:0] word_count;
    byte_q       payload;
    int          ecc_result;
    bit          crc_ok;

    function string describe();
      return $sformatf("vc %0d dt 0x%02h data 0x%02h 0x%02h payload %0d ecc %0d crc %0b",
                       vc, dt, data0, data1, payload.size(), ecc_result, crc_ok);
    endfunction
  endclass

  typedef dsi_packet packet_q[$];

  // Split a byte stream into packets, up to an EoT or an uncorrectable header
  function automatic packet_q parse_packets(byte_q stream);
    packet_q packets;
    int position;
    position = 0;
    while (position + 4 <= stream.size()) begin
      dsi_packet packet;
      logic [23:0] header;
      logic [15:0] crc;
      byte_q body;

      packet = new();
      header = {stream[position + 2], stream[position + 1], stream[position]};
      packet.ecc_result = ecc_correct(header, stream[position + 3]);
      packet.dt = header[5:0];
      packet.vc = header[7:6];
      packet.data0 = header[15:8];
      packet.data1 = header[23:16];
      packet.word_count = header[23:8];
      packet.crc_ok = 1'b1;
      position += 4;
      packets.push_back(packet);
      if (packet.ecc_result == 2)
        break;
      if (is_long_type(packet.dt)) begin
        if (position + packet.word_count + 2 > stream.size()) begin
          packet.crc_ok = 1'b0;
          break;
        end
        for (int i = 0; i < packet.word_count; i++)
          body.push_back(stream[position + i]);
        packet.payload = body;
        position += packet.word_count;
        crc = {stream[position + 1], stream[position]};
        packet.crc_ok = (crc == crc16(body));
        position += 2;
      end
      if (packet.dt == DT_EOT)
        break;
    end
    return packets;
  endfunction

  // Pixel formats
  function automatic logic [5:0] dt_of_format(pixel_format_e format);
    case (format)
      FMT_RGB666_LOOSE:  return DT_RGB666L;
      FMT_RGB666_PACKED: return DT_RGB666P;
      FMT_RGB565:        return DT_RGB565;
      default:           return DT_RGB888;
    endcase
  endfunction

  function automatic string format_name(pixel_format_e format);
    case (format)
      FMT_RGB666_LOOSE:  return "RGB666 loose";
      FMT_RGB666_PACKED: return "RGB666 packed";
      FMT_RGB565:        return "RGB565";
      default:           return "RGB888";
    endcase
  endfunction

  function automatic logic [7:0] widen6(logic [5:0] value);
    return {value, value[5:4]};
  endfunction

  function automatic logic [7:0] widen5(logic [4:0] value);
    return {value, value[4:2]};
  endfunction

  // Value the panel shows for a pixel sent in a format
  function automatic logic [23:0] shown_pixel(pixel_format_e format, logic [23:0] pixel);
    logic [7:0] red;
    logic [7:0] green;
    logic [7:0] blue;
    {red, green, blue} = pixel;
    case (format)
      FMT_RGB666_LOOSE, FMT_RGB666_PACKED:
        return {widen6(red[7:2]), widen6(green[7:2]), widen6(blue[7:2])};
      FMT_RGB565:
        return {widen5(red[7:3]), widen6(green[7:2]), widen5(blue[7:3])};
      default:
        return pixel;
    endcase
  endfunction

  function automatic int payload_bytes(pixel_format_e format, int pixels);
    case (format)
      FMT_RGB666_PACKED: return (pixels * 18 + 7) / 8;
      FMT_RGB565:        return pixels * 2;
      default:           return pixels * 3;
    endcase
  endfunction

  function automatic byte_q pack_pixels(pixel_format_e format, pixel_q pixels);
    byte_q bytes;
    logic [31:0] gather;
    int gathered;
    gather = '0;
    gathered = 0;
    foreach (pixels[i]) begin
      logic [7:0] red;
      logic [7:0] green;
      logic [7:0] blue;
      logic [17:0] value18;
      logic [15:0] value16;
      {red, green, blue} = pixels[i];
      case (format)
        FMT_RGB666_PACKED: begin
          value18 = {red[7:2], green[7:2], blue[7:2]};
          gather |= 32'(value18) << gathered;
          gathered += 18;
          while (gathered >= 8) begin
            bytes.push_back(gather[7:0]);
            gather >>= 8;
            gathered -= 8;
          end
        end
        FMT_RGB565: begin
          value16 = {red[7:3], green[7:2], blue[7:3]};
          bytes.push_back(value16[7:0]);
          bytes.push_back(value16[15:8]);
        end
        default: begin
          bytes.push_back(red);
          bytes.push_back(green);
          bytes.push_back(blue);
        end
      endcase
    end
    if (gathered > 0)
      bytes.push_back(gather[7:0]);
    return bytes;
  endfunction

  function automatic pixel_q unpack_pixels(pixel_format_e format, byte_q bytes);
    pixel_q pixels;
    case (format)
      FMT_RGB666_PACKED: begin
        int total_bits;
        total_bits = bytes.size() * 8;
        for (int start = 0; start + 18 <= total_bits; start += 18) begin
          logic [17:0] value;
          for (int b = 0; b < 18; b++)
            value[b] = bytes[(start + b) / 8][(start + b) % 8];
          pixels.push_back({widen6(value[17:12]), widen6(value[11:6]), widen6(value[5:0])});
        end
      end
      FMT_RGB565: begin
        for (int i = 0; i + 1 < bytes.size(); i += 2) begin
          logic [15:0] value;
          value = {bytes[i + 1], bytes[i]};
          pixels.push_back({widen5(value[15:11]), widen6(value[10:5]), widen5(value[4:0])});
        end
      end
      FMT_RGB666_LOOSE: begin
        for (int i = 0; i + 2 < bytes.size(); i += 3)
          pixels.push_back({widen6(bytes[i][7:2]), widen6(bytes[i + 1][7:2]), widen6(bytes[i + 2][7:2])});
      end
      default: begin
        for (int i = 0; i + 2 < bytes.size(); i += 3)
          pixels.push_back({bytes[i], bytes[i + 1], bytes[i + 2]});
      end
    endcase
    return pixels;
  endfunction

  function automatic pixel_format_e format_of_code(logic [7:0] code);
    case (code)
      8'h66:   return FMT_RGB666_LOOSE;
      8'h55:   return FMT_RGB565;
      default: return FMT_RGB888;
    endcase
  endfunction

  // Register mirror
  logic [15:0] mirror[256];

  function automatic logic [15:0] reset_value(logic [7:0] address);
    case (address)
      REG_ID:            return 16'hD51C;
      REG_DISPLAY:       return 16'd1;
      REG_H_ACTIVE:      return 16'd1920;
      REG_H_FRONT:       return 16'd48;
      REG_H_SYNC:        return 16'd32;
      REG_H_BACK:        return 16'd80;
      REG_V_ACTIVE:      return 16'd1080;
      REG_V_FRONT:       return 16'd3;
      REG_V_SYNC:        return 16'd5;
      REG_V_BACK:        return 16'd23;
      REG_LINE_DELAY:    return 16'd4;
      REG_CAL_CTRL:      return 16'd1;
      REG_PIXEL_FORMAT:  return 16'h0077;
      REG_COL_END:       return 16'd1919;
      REG_PAGE_END:      return 16'd10;
      REG_MAX_RETURN:    return 16'd1;
      REG_LANE_CODE01:   return 16'h1010;
      REG_LANE_CODE23:   return 16'h1010;
      REG_POWER_MODE:    return 16'h009C;
      default:           return 16'h0000;
    endcase
  endfunction

  function automatic bit is_writable(logic [7:0] address);
    return (address >= REG_MODE && address <= REG_MAX_RETURN && address != REG_SOFT_RESET) ||
           address == REG_POLARITY;
  endfunction

  function automatic void reset_mirror(bit keep_codes = 1'b0);
    logic [15:0] codes01;
    logic [15:0] codes23;
    codes01 = mirror[REG_LANE_CODE01];
    codes23 = mirror[REG_LANE_CODE23];
    for (int address = 0; address < 256; address++)
      mirror[address] = reset_value(8'(address));
    if (keep_codes) begin
      mirror[REG_LANE_CODE01] = codes01;
      mirror[REG_LANE_CODE23] = codes23;
    end
  endfunction

  function automatic logic [23:0] background();
    return {mirror[REG_BG_R][7:0], mirror[REG_BG_GB]};
  endfunction

  function automatic int line_clocks();
    return (mirror[REG_H_ACTIVE] + mirror[REG_H_FRONT] + mirror[REG_H_SYNC] + mirror[REG_H_BACK]) / 2;
  endfunction

  function automatic int frame_lines();
    return mirror[REG_V_ACTIVE] + mirror[REG_V_FRONT] + mirror[REG_V_SYNC] + mirror[REG_V_BACK];
  endfunction

  // Tearing effect on a panel line, counted from the first active line; a line starts where DE rises
  function automatic bit te_level(int panel_line, bit de);
    if (!mirror[REG_TE_CTRL][0])
      return 1'b0;
    if (mirror[REG_TE_LINE] != 16'd0)
      return panel_line == int'(mirror[REG_TE_LINE]);
    if (mirror[REG_TE_CTRL][1])
      return !de;
    return panel_line >= int'(mirror[REG_V_ACTIVE]);
  endfunction

  // Panel output polarity. The pixel domain takes POLARITY in every clock of the last line of a frame
  // and while its configuration is not loaded. Each output changes over in a clock in which it is
  // deasserted and was deasserted in the clock before. A write close to a take may or may not be in
  // it, so every value that the pixel domain can hold is kept as a candidate until the write has settled.
  logic [2:0] polarity_in_use = '0;
  logic [2:0] polarity_candidates[$] = '{3'b000};
  realtime    polarity_write_time = -1s;
  int         polarity_takes = 0;
  int         polarity_switches = 0;

  // Record a POLARITY value. With sure set, no older value can still reach the pixel domain.
  function automatic void polarity_set(logic [15:0] value, bit sure);
    if (sure)
      polarity_candidates.delete();
    else
      polarity_settle();
    polarity_candidates.push_back(value[2:0]);
    polarity_write_time = $realtime;
  endfunction

  // A write on its way: it stays unsettled until polarity_set records it as sent
  function automatic void polarity_send(logic [15:0] value);
    polarity_set(value, 1'b0);
    polarity_write_time = 1s;
  endfunction

  // Drop the older candidates once the last write has settled
  function automatic void polarity_settle();
    if ($realtime - polarity_write_time >= POLARITY_SETTLE)
      polarity_candidates = '{polarity_candidates[$]};
  endfunction

  // rst_n clears the register and the pixel domain's polarity at once
  function automatic void polarity_chip_reset();
    polarity_in_use = '0;
    polarity_candidates = '{3'b000};
    polarity_write_time = -1s;
  endfunction

  function automatic logic pin_level(int output_index, bit asserted, logic [2:0] polarity);
    return asserted ^ polarity[output_index];
  endfunction

  // Output asserted in clock c counted from the first clock of the frame's last line; -1 is the clock
  // before it and line_clocks the first clock of line 0
  function automatic bit frame_end_asserted(int output_index, int c);
    int line;
    int line_index;
    int position;
    int sync_start;
    line = line_clocks();
    line_index = (frame_lines() - 1 + (c < 0 ? -1 : c / line)) % frame_lines();
    position = c < 0 ? line + c : c % line;
    sync_start = mirror[REG_H_ACTIVE] / 2 + mirror[REG_H_FRONT] / 2;
    case (output_index)
      POL_DE:    return line_index < mirror[REG_V_ACTIVE] && position < mirror[REG_H_ACTIVE] / 2;
      POL_HSYNC: return position >= sync_start && position < sync_start + mirror[REG_H_SYNC] / 2;
      default:   return line_index >= mirror[REG_V_ACTIVE] + mirror[REG_V_FRONT] &&
                        line_index < mirror[REG_V_ACTIVE] + mirror[REG_V_FRONT] + mirror[REG_V_SYNC];
    endcase
  endfunction

  // Clock, counted as above, in which an output changes over to the value taken in the last line
  function automatic int polarity_switch_clock(int output_index);
    int c;
    c = 1;
    while (frame_end_asserted(output_index, c) || frame_end_asserted(output_index, c - 1))
      c++;
    return c;
  endfunction

  // Sixteen bits after HS-zero make a calibration preamble when at most one of them is zero
  function automatic bit is_calibration_preamble(logic [15:0] preamble);
    return $countones(~preamble) <= 1;
  endfunction

  // Centre of a single run of passing codes, the lower one for an even run
  function automatic int calibrated_code(int low, int high, int previous);
    if (high < low)
      return previous;
    return low + (high - low) / 2;
  endfunction

  // Command-mode frame memory, laid out as the line store
  logic [63:0] store[STORE_WORDS];
  int window_column_start = 0;
  int window_column_end = 0;
  int window_page_start = 0;
  int window_page_end = 0;
  int write_column = 0;
  int write_row = 0;
  int read_column = 0;
  int read_row = 0;
  int read_phase = 0;
  pixel_format_e command_format = FMT_RGB888;

  function automatic int line_word(int row, int line_byte);
    return LINE_WORDS * row + line_byte / 8;
  endfunction

  function automatic void store_pixel(int column, int row, logic [23:0] pixel);
    for (int k = 0; k < 3; k++) begin
      int line_byte;
      line_byte = 3 * column + k;
      store[line_word(row, line_byte)][8 * (line_byte % 8) +: 8] = pixel[8 * k +: 8];
    end
  endfunction

  function automatic logic [23:0] load_pixel(int column, int row);
    logic [23:0] pixel;
    for (int k = 0; k < 3; k++) begin
      int line_byte;
      line_byte = 3 * column + k;
      pixel[8 * k +: 8] = store[line_word(row, line_byte)][8 * (line_byte % 8) +: 8];
    end
    return pixel;
  endfunction

  function automatic void clear_store(logic [63:0] fill = '0);
    for (int word = 0; word < STORE_WORDS; word++)
      store[word] = fill;
  endfunction

  function automatic bit columns_legal(int column_start, int column_end);
    return column_start % 8 == 0 && column_end >= column_start &&
           (column_end - column_start + 1) % 8 == 0 && column_end < IMAGE_COLUMNS;
  endfunction

  function automatic bit pages_legal(int page_start, int page_end);
    return page_start <= page_end && page_end < IMAGE_ROWS;
  endfunction

  // An accepted window change moves both memory pointers to its start
  function automatic void restart_pointers();
    write_column = window_column_start;
    write_row = window_page_start;
    read_column = window_column_start;
    read_row = window_page_start;
    read_phase = 0;
  endfunction

  function automatic bit set_columns(int column_start, int column_end);
    if (!columns_legal(column_start, column_end))
      return 1'b0;
    window_column_start = column_start;
    window_column_end = column_end;
    mirror[REG_COL_START] = 16'(column_start);
    mirror[REG_COL_END] = 16'(column_end);
    restart_pointers();
    return 1'b1;
  endfunction

  function automatic bit set_pages(int page_start, int page_end);
    if (!pages_legal(page_start, page_end))
      return 1'b0;
    window_page_start = page_start;
    window_page_end = page_end;
    mirror[REG_PAGE_START] = 16'(page_start);
    mirror[REG_PAGE_END] = 16'(page_end);
    restart_pointers();
    return 1'b1;
  endfunction

  function automatic void reset_window();
    window_column_start = 0;
    window_column_end = IMAGE_COLUMNS - 1;
    window_page_start = 0;
    window_page_end = IMAGE_ROWS - 1;
    write_column = 0;
    write_row = 0;
    read_column = 0;
    read_row = 0;
    read_phase = 0;
    command_format = FMT_RGB888;
  endfunction

  function automatic void step_window(inout int column, inout int row);
    column++;
    if (column > window_column_end) begin
      column = window_column_start;
      row++;
      if (row > window_page_end)
        row = window_page_start;
    end
  endfunction

  // Apply write_memory_start or write_memory_continue
  function automatic void memory_write(bit start, pixel_q pixels);
    if (start) begin
      write_column = window_column_start;
      write_row = window_page_start;
    end
    foreach (pixels[i]) begin
      store_pixel(write_column, write_row, shown_pixel(command_format, pixels[i]));
      step_window(write_column, write_row);
    end
  endfunction

  // Bytes of one stored pixel as read_memory returns them, in the current pixel format
  function automatic byte_q read_format(logic [23:0] pixel);
    byte_q bytes;
    logic [15:0] value16;
    case (command_format)
      FMT_RGB666_LOOSE:
        bytes = '{pixel[23:16] & 8'hFC, pixel[15:8] & 8'hFC, pixel[7:0] & 8'hFC};
      FMT_RGB565: begin
        value16 = {pixel[23:19], pixel[15:10], pixel[7:3]};
        bytes = '{value16[7:0], value16[15:8]};
      end
      default:
        bytes = '{pixel[23:16], pixel[15:8], pixel[7:0]};
    endcase
    return bytes;
  endfunction

  // Bytes of read_memory_start or read_memory_continue
  function automatic byte_q memory_read(bit start, int count);
    byte_q bytes;
    if (start) begin
      read_column = window_column_start;
      read_row = window_page_start;
      read_phase = 0;
    end
    repeat (count) begin
      byte_q pixel_bytes;
      pixel_bytes = read_format(load_pixel(read_column, read_row));
      bytes.push_back(pixel_bytes[read_phase]);
      read_phase++;
      if (read_phase == pixel_bytes.size()) begin
        read_phase = 0;
        step_window(read_column, read_row);
      end
    end

    // A read that ends inside a pixel drops the rest of it
    if (read_phase != 0) begin
      read_phase = 0;
      step_window(read_column, read_row);
    end
    return bytes;
  endfunction

  // Panel pixel in command mode
  function automatic logic [23:0] command_pixel(int panel_line, int column);
    int row;
    row = panel_line - int'(mirror[REG_IMAGE_ROW]);
    if (!mirror[REG_DISPLAY][0] || row < 0 || row >= IMAGE_ROWS || column >= IMAGE_COLUMNS)
      return background();
    return load_pixel(column, row);
  endfunction

  // Video frames as the host sent them
  class video_line;
    pixel_q  pixels;
    bit      shown;
    bit      checked;
    longint  payload_clocks;
    int      judged;

    function new();
      shown = 1'b1;
      checked = 1'b1;
      payload_clocks = 0;
      judged = 0;
    endfunction
  endclass

  class video_frame;
    int         number;
    realtime    vss_time;
    int         v_sync;
    int         v_back;
    int         v_active;
    realtime    link_line_time[$];
    video_line  lines[$];
    bit         loose;
    bit         partial;
    int         panel_lines_seen;

    function new(int frame_number, realtime start);
      number = frame_number;
      vss_time = start;
      v_sync = mirror[REG_V_SYNC];
      v_back = mirror[REG_V_BACK];
      v_active = mirror[REG_V_ACTIVE];
      loose = 1'b0;
      partial = 1'b0;
      panel_lines_seen = 0;
    endfunction
  endclass

  video_frame frames[$];
  int         frame_count = 0;

  // Checking controls read by the panel monitor
  realtime pixel_period = 14.440ns;
  bit      check_enable = 0;
  bit      disturbed = 0;
  realtime line_strict_after = 0;
  realtime frame_strict_after = 0;
  bit      command_view = 0;

  // Panel results, written by the panel monitor
  bit      panel_armed = 0;
  int      panel_failures = 0;
  int      panel_lines_seen = 0;
  int      panel_lines_strict = 0;
  int      panel_lines_tolerant = 0;
  int      panel_background_lines = 0;
  int      panel_frames_seen = 0;
  int      panel_last_line = 0;
  longint  panel_underrun_clocks = 0;
  longint  panel_payload_bytes = 0;
  longint  panel_payload_clocks = 0;
  int      te_rises = 0;
  bit      te_check = 0;
  int      te_checked_clocks = 0;
  int      te_expected_high = 0;
  int      te_mismatches = 0;
  event    panel_line_end;

  // Output activity, written by the panel monitor
  int      panel_changes = 0;
  bit      panel_quiet = 1;
  realtime panel_de_rise_time = 0;

  // Polarity and reset checks, written by the panel monitor
  typedef struct {
    realtime time_stamp;
    longint  clock;
    logic    de;
    logic    hsync;
    logic    vsync;
    bit      rgb_zero;
    logic    te;
  } pin_sample_t;

  logic [2:0]  polarity_in_force = '0;
  realtime     polarity_take_time = 0;
  longint      polarity_take_clock = 0;
  realtime     panel_clear_time = 0;
  bit          pin_log = 0;
  pin_sample_t pin_samples[$];
  bit          sync_watch = 0;
  int          sync_errors = 0;
  int          sync_frames = 0;
  int          sync_lines = 0;

  // Line watch without frames, for frames too long to wait for
  bit          raw_watch = 0;
  int          raw_de_clocks = 0;
  int          raw_hsync_clocks = 0;
  int          raw_line_clocks = 0;
  logic [23:0] raw_color = '0;
  realtime     raw_clock_period = 0;
  int          raw_lines = 0;
  int          raw_errors = 0;

  // MODE[0] as the panel applies it. A write takes effect at the end of the active line in progress,
  // or at once while DE is low, and each domain then restarts its path. The bench gives the window in
  // which the write can reach the pixel domain, and the panel monitor judges every line against it.
  bit      mode_rule = 0;
  bit      mode_new = 0;
  bit      mode_old_image = 0;
  realtime mode_earliest = 0;
  realtime mode_latest = 0;
  bit      mode_path_started = 0;
  int      mode_old_lines = 0;
  int      mode_gap_lines = 0;

  // Whole-line check: every active line is all background or one whole line of a frame or image row
  bit      whole_line_check = 0;
  realtime whole_pause_from = -1;
  realtime whole_pause_until = -1;
  int      whole_lines = 0;
  int      cut_lines = 0;

  // Path of a panel line under the rule: 0 old, 1 new, -1 either
  function automatic int mode_line_path(realtime line_start, realtime line_end);
    if (line_start > mode_latest)
      return 1;
    if (line_start <= mode_earliest || line_end <= mode_earliest)
      return 0;
    return -1;
  endfunction

  function automatic void mode_expect(bit new_mode, bit old_image, realtime earliest, realtime latest);
    mode_rule = 1'b1;
    mode_new = new_mode;
    mode_old_image = old_image;
    mode_earliest = earliest;
    mode_latest = latest;
    mode_path_started = 1'b0;
    mode_old_lines = 0;
    mode_gap_lines = 0;
  endfunction

  function automatic void disturb_begin();
    disturbed = 1'b1;
  endfunction

  // End a disturbance: lines are strict again now, or only from the next frame
  function automatic void disturb_end(bit next_frame);
    disturbed = 1'b0;
    line_strict_after = $realtime;
    if (next_frame)
      frame_strict_after = $realtime;
  endfunction

  // A reset of the registers leaves the panel on reset timing until the test configures it again.
  // POLARITY, like the lane codes, is cleared by rst_n alone.
  function automatic void model_reset(bit keep_codes);
    logic [15:0] polarity;
    polarity = mirror[REG_POLARITY];
    reset_mirror(keep_codes);
    if (keep_codes)
      mirror[REG_POLARITY] = polarity;
    reset_window();
    check_enable = 1'b0;
  endfunction

  // Self-test of the model
  function automatic int self_test();
    int failures;
    logic [23:0] header;
    logic [23:0] corrupted;
    byte_q check_string;
    pixel_q pixels;
    byte_q packet;
    packet_q parsed;

    failures = 0;

    // Check the header ECC on the EoT packet and on every one and two bit error
    packet = short_packet(DT_EOT, 8'h0F, 8'h0F);
    if (packet[0] != 8'h08 || packet[1] != 8'h0F || packet[2] != 8'h0F || packet[3] != 8'h01) begin
      $display("model self-test: EoT ECC wrong");
      failures++;
    end
    header = 24'h3A_5C_29;
    for (int i = 0; i < 30; i++) begin
      logic [29:0] word;
      logic [23:0] data;
      logic [7:0] ecc;
      word = {ecc_parity(header), header} ^ (30'd1 << i);
      data = word[23:0];
      ecc = {2'b00, word[29:24]};
      if (ecc_correct(data, ecc) != 1 || data != header) begin
        $display("model self-test: single error at bit %0d not corrected", i);
        failures++;
      end
      for (int j = i + 1; j < 30; j++) begin
        word = {ecc_parity(header), header} ^ (30'd1 << i) ^ (30'd1 << j);
        data = word[23:0];
        ecc = {2'b00, word[29:24]};
        if (ecc_correct(data, ecc) != 2) begin
          $display("model self-test: double error at bits %0d, %0d not detected", i, j);
          failures++;
        end
      end
    end

    // Check the CRC against its standard check value
    check_string = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (crc16(check_string) != 16'h6F91) begin
      $display("model self-test: CRC of 123456789 is 0x%04h", crc16(check_string));
      failures++;
    end

    // Round-trip pixels through every format
    for (int f = 0; f < 4; f++) begin
      pixel_format_e format;
      pixel_q shown;
      pixel_q back;
      byte_q bytes;
      format = pixel_format_e'(f);
      pixels.delete();
      shown.delete();
      for (int i = 0; i < 16; i++) begin
        pixels.push_back(24'($urandom()));
        shown.push_back(shown_pixel(format, pixels[i]));
      end
      bytes = pack_pixels(format, pixels);
      back = unpack_pixels(format, bytes);
      if (bytes.size() != payload_bytes(format, 16) || back != shown) begin
        $display("model self-test: %s round trip failed", format_name(format));
        failures++;
      end
    end
    pixels = '{24'h123456, 24'hABCDEF, 24'h000000, 24'hFFFFFF};
    packet = pack_pixels(FMT_RGB565, pixels);
    if (packet[0] != 8'hAA || packet[1] != 8'h11) begin
      $display("model self-test: RGB565 byte order wrong");
      failures++;
    end

    // Parse a built line and find corrupted headers and payloads
    packet = long_packet(DT_RGB888, pack_pixels(FMT_RGB888, pixels));
    parsed = parse_packets({short_packet(DT_HSS, 8'h00, 8'h00), packet, short_packet(DT_EOT, 8'h0F, 8'h0F)});
    if (parsed.size() != 3 || parsed[1].dt != DT_RGB888 || !parsed[1].crc_ok ||
        unpack_pixels(FMT_RGB888, parsed[1].payload) != pixels || parsed[2].dt != DT_EOT) begin
      $display("model self-test: line parse failed");
      failures++;
    end
    packet[5] ^= 8'h10;
    parsed = parse_packets(packet);
    if (parsed.size() != 1 || parsed[0].crc_ok) begin
      $display("model self-test: payload error not found by the CRC");
      failures++;
    end
    packet[1] ^= 8'h01;
    parsed = parse_packets(packet);
    if (parsed[0].ecc_result != 1 || parsed[0].word_count != 12) begin
      $display("model self-test: header single error not corrected");
      failures++;
    end
    packet[2] ^= 8'h40;
    parsed = parse_packets(packet);
    if (parsed[0].ecc_result != 2) begin
      $display("model self-test: header double error not detected");
      failures++;
    end

    // Check the line-store layout and the window walk
    clear_store();
    store_pixel(0, 0, 24'hA1B2C3);
    store_pixel(2, 0, 24'h112233);
    store_pixel(640, 1, 24'h445566);
    if (store[0][23:0] != 24'hA1B2C3 || store[0][63:48] != 16'h2233 || store[1][7:0] != 8'h11 ||
        store[LINE_WORDS + 240][23:0] != 24'h445566) begin
      $display("model self-test: line-store byte layout wrong");
      failures++;
    end
    if (!columns_legal(0, 7) || !columns_legal(8, 15) || columns_legal(4, 11) || columns_legal(0, 9) ||
        columns_legal(8, 1927) || !columns_legal(1912, 1919) || pages_legal(3, 11) || pages_legal(5, 4)) begin
      $display("model self-test: window rule wrong");
      failures++;
    end
    reset_window();
    clear_store();
    void'(set_columns(16, 23));
    void'(set_pages(2, 3));
    pixels.delete();
    for (int i = 0; i < 18; i++)
      pixels.push_back(24'(i + 1));
    memory_write(1'b1, pixels);
    if (load_pixel(16, 2) != 24'd17 || load_pixel(17, 2) != 24'd18 || load_pixel(18, 2) != 24'd3 ||
        load_pixel(16, 3) != 24'd9 || load_pixel(15, 2) != 24'd0 || load_pixel(24, 3) != 24'd0) begin
      $display("model self-test: window write or wrap wrong");
      failures++;
    end
    check_string = memory_read(1'b1, 4);
    if (check_string[0] != 8'h00 || check_string[1] != 8'h00 || check_string[2] != 8'h11 ||
        check_string[3] != 8'h00) begin
      $display("model self-test: memory read order wrong");
      failures++;
    end

    // Check the calibration preamble rule and the chosen code
    if (!is_calibration_preamble(16'hFFFF) || !is_calibration_preamble(16'hFFF7) ||
        !is_calibration_preamble(16'h7FFF) || is_calibration_preamble(16'hFEF7) ||
        is_calibration_preamble(16'h0000) || calibrated_code(4, 12, 16) != 8 ||
        calibrated_code(22, 28, 16) != 25 || calibrated_code(1, 0, 24) != 24) begin
      $display("model self-test: calibration rule wrong");
      failures++;
    end

    // Check the tearing effect in each mode on a panel of 4 active lines in 7
    reset_mirror();
    mirror[REG_V_ACTIVE] = 16'd4;
    mirror[REG_V_FRONT] = 16'd1;
    mirror[REG_V_SYNC] = 16'd1;
    mirror[REG_V_BACK] = 16'd1;
    if (te_level(5, 1'b0)) begin
      $display("model self-test: tearing effect high while off");
      failures++;
    end
    mirror[REG_TE_CTRL] = 16'h0001;
    if (te_level(3, 1'b0) || !te_level(4, 1'b0) || !te_level(6, 1'b0)) begin
      $display("model self-test: tearing effect mode 0 wrong");
      failures++;
    end
    mirror[REG_TE_CTRL] = 16'h0003;
    if (te_level(2, 1'b1) || !te_level(2, 1'b0) || !te_level(5, 1'b0)) begin
      $display("model self-test: tearing effect mode 1 wrong");
      failures++;
    end
    mirror[REG_TE_LINE] = 16'd2;
    if (!te_level(2, 1'b1) || te_level(3, 1'b0) || te_level(5, 1'b0)) begin
      $display("model self-test: tearing effect scan line wrong");
      failures++;
    end
    mirror[REG_TE_LINE] = 16'd7;
    for (int line = 0; line < frame_lines(); line++)
      if (te_level(line, 1'b0)) begin
        $display("model self-test: tearing effect high for a scan line past the frame");
        failures++;
      end
    reset_mirror();

    // Check the polarity register and the change-over clocks, on 4 active lines in 7 and with no back porch
    if (reset_value(REG_POLARITY) != 16'h0000 || !is_writable(REG_POLARITY) || is_writable(REG_POWER_MODE)) begin
      $display("model self-test: POLARITY register rule wrong");
      failures++;
    end
    mirror[REG_H_ACTIVE] = 16'd128;
    mirror[REG_H_FRONT] = 16'd16;
    mirror[REG_H_SYNC] = 16'd16;
    mirror[REG_H_BACK] = 16'd200;
    mirror[REG_V_ACTIVE] = 16'd4;
    mirror[REG_V_FRONT] = 16'd1;
    mirror[REG_V_SYNC] = 16'd1;
    mirror[REG_V_BACK] = 16'd1;
    if (polarity_switch_clock(POL_DE) != 1 || polarity_switch_clock(POL_HSYNC) != 1 ||
        polarity_switch_clock(POL_VSYNC) != 1 || !frame_end_asserted(POL_VSYNC, -1) ||
        !frame_end_asserted(POL_DE, 180) || frame_end_asserted(POL_DE, 244) || !frame_end_asserted(POL_HSYNC, 72) ||
        pin_level(POL_DE, 1'b1, 3'b100) != 1'b0 || pin_level(POL_HSYNC, 1'b1, 3'b100) != 1'b1) begin
      $display("model self-test: polarity change-over clocks wrong");
      failures++;
    end
    mirror[REG_V_BACK] = 16'd0;
    if (polarity_switch_clock(POL_VSYNC) != 181 || polarity_switch_clock(POL_DE) != 1) begin
      $display("model self-test: polarity change-over without a back porch wrong");
      failures++;
    end
    polarity_chip_reset();
    polarity_set(16'h0007, 1'b0);
    polarity_set(16'hFFF1, 1'b0);
    if (polarity_candidates.size() != 3 || polarity_candidates[0] != 3'b000 || polarity_candidates[2] != 3'b001) begin
      $display("model self-test: polarity candidates wrong");
      failures++;
    end
    polarity_set(16'h0004, 1'b1);
    if (polarity_candidates.size() != 1 || polarity_candidates[0] != 3'b100) begin
      $display("model self-test: polarity after a sure write wrong");
      failures++;
    end
    polarity_chip_reset();
    reset_mirror();

    reset_window();
    clear_store();
    $display("model self-test: %0d failures", failures);
    return failures;
  endfunction

endpackage
