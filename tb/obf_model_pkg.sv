// ============================================================================
// obf_model_pkg.sv : reference model of the output buffet
// ============================================================================

package obf_model_pkg;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int          TILE_ROWS       = 4096;
  localparam int          LANES           = 4;
  localparam logic [31:0] QUIET_NAN       = 32'h7FC0_0000;
  localparam logic [31:0] ID_VALUE        = 32'h4F42_4601;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_BASE_LO     = 12'h008;
  localparam logic [11:0] REG_BASE_HI     = 12'h00C;
  localparam logic [11:0] REG_AXI_ID      = 12'h010;
  localparam logic [11:0] REG_POINTER     = 12'h014;
  localparam logic [11:0] REG_UPDATES     = 12'h020;
  localparam logic [11:0] REG_ROWS        = 12'h024;
  localparam logic [11:0] REG_STALLS      = 12'h028;
  localparam logic [11:0] REG_SHRINKS     = 12'h02C;
  localparam logic [11:0] REG_ERRORS      = 12'h030;

  // Core cycles by which a counter or status event may trail its port event
  localparam int          EVENT_LAG       = 8;

  typedef logic [127:0] row_t;

  // ==========================================================================
  // FP32 addition
  // ==========================================================================

  // Significands carry 30 bits below the unit in the last place. Bits shifted
  // out beyond them are folded into the lowest bit, which keeps round to
  // nearest even exact for addition and subtraction alike.
  localparam int          EXTRA_BITS      = 30;
  localparam int          LEAD_BIT        = 23 + EXTRA_BITS;

  function automatic logic [31:0] fp32_add(logic [31:0] left, logic [31:0] right);
    logic        sign_left;
    logic        sign_right;
    logic        sign_big;
    logic        sign_sum;
    int          exponent_left;
    int          exponent_right;
    int          exponent_big;
    int          exponent;
    int          distance;
    int          lead;
    logic        nan_left;
    logic        nan_right;
    logic        infinite_left;
    logic        infinite_right;
    logic        zero_left;
    logic        zero_right;
    logic [63:0] significand_left;
    logic [63:0] significand_right;
    logic [63:0] larger;
    logic [63:0] smaller;
    logic [63:0] aligned;
    logic [63:0] sum;
    logic [63:0] kept;
    logic [63:0] rest;
    logic [63:0] half;

    sign_left      = left[31];
    sign_right     = right[31];
    exponent_left  = int'(left[30:23]);
    exponent_right = int'(right[30:23]);
    nan_left       = exponent_left == 255 && left[22:0] != 0;
    nan_right      = exponent_right == 255 && right[22:0] != 0;
    infinite_left  = exponent_left == 255 && left[22:0] == 0;
    infinite_right = exponent_right == 255 && right[22:0] == 0;
    zero_left      = exponent_left == 0;
    zero_right     = exponent_right == 0;

    // Special operands
    if (nan_left || nan_right)
      return QUIET_NAN;
    if (infinite_left && infinite_right)
      return sign_left == sign_right ? left : QUIET_NAN;
    if (infinite_left)
      return left;
    if (infinite_right)
      return right;
    if (zero_left && zero_right)
      return {sign_left & sign_right, 31'b0};
    if (zero_left)
      return right;
    if (zero_right)
      return left;

    // Alignment
    significand_left  = {40'b0, 1'b1, left[22:0]} << EXTRA_BITS;
    significand_right = {40'b0, 1'b1, right[22:0]} << EXTRA_BITS;
    if (exponent_left > exponent_right
        || (exponent_left == exponent_right && significand_left >= significand_right)) begin
      larger          = significand_left;
      smaller        = significand_right;
      sign_big     = sign_left;
      exponent_big = exponent_left;
      distance     = exponent_left - exponent_right;
    end else begin
      larger          = significand_right;
      smaller        = significand_left;
      sign_big     = sign_right;
      exponent_big = exponent_right;
      distance     = exponent_right - exponent_left;
    end
    if (distance > LEAD_BIT + 2)
      aligned = 64'd1;
    else
      aligned = (smaller >> distance) | 64'((smaller & ((64'd1 << distance) - 64'd1)) != 0);

    // Exact sum
    if (sign_left == sign_right)
      sum = larger + aligned;
    else
      sum = larger - aligned;
    sign_sum = sign_big;
    if (sum == 0)
      return 32'h0000_0000;

    // Normalization
    lead = 63;
    while (!sum[lead])
      lead--;
    exponent = exponent_big + lead - LEAD_BIT;
    if (lead > LEAD_BIT)
      sum = (sum >> (lead - LEAD_BIT)) | 64'((sum & ((64'd1 << (lead - LEAD_BIT)) - 64'd1)) != 0);
    else
      sum = sum << (LEAD_BIT - lead);

    // A result below the smallest normal is exact here, so it is flushed
    // before rounding.
    if (exponent <= 0)
      return {sign_sum, 31'b0};

    // Round to nearest, ties to even
    kept = sum >> EXTRA_BITS;
    rest = sum & ((64'd1 << EXTRA_BITS) - 64'd1);
    half = 64'd1 << (EXTRA_BITS - 1);
    if (rest > half || (rest == half && kept[0]))
      kept++;
    if (kept[24]) begin
      kept = kept >> 1;
      exponent++;
    end
    if (exponent >= 255)
      return {sign_sum, 8'hFF, 23'b0};
    return {sign_sum, 8'(exponent), kept[22:0]};
  endfunction

  function automatic row_t row_add(row_t row, row_t update);
    row_t sum;
    for (int element = 0; element < 4; element++)
      sum[32*element +: 32] = fp32_add(row[32*element +: 32], update[32*element +: 32]);
    return sum;
  endfunction

  // ==========================================================================
  // Random source
  // ==========================================================================

  class random_source;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
      if (state == 0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function logic [31:0] word();
      logic [63:0] value = next();
      return value[63:32];
    endfunction

    // Uniform in 0 to limit - 1
    function int below(int limit);
      logic [63:0] value = next();
      if (limit <= 1)
        return 0;
      return int'((value >> 32) % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // Normal value with an exponent within spread of 1.0
    function logic [31:0] normal(int spread);
      logic [31:0] value = word();
      value[30:23] = 8'(127 + range(-spread, spread));
      return value;
    endfunction

    function logic [31:0] special();
      logic [31:0] value = word();
      case (below(14))
        0:  return 32'h0000_0000;
        1:  return 32'h8000_0000;
        2:  return {value[31], 8'h00, value[22:0] | 23'h1};
        3:  return 32'h7F80_0000;
        4:  return 32'hFF80_0000;
        5:  return {value[31], 8'hFF, value[22:0] | 23'h1};
        6:  return {value[31], 8'hFE, value[22:0]};
        7:  return {value[31], 8'h01, value[22:0]};
        8:  return {value[31], 8'h01, 23'h0};
        9:  return {value[31], 8'h7F, 23'h0};
        10: return {value[31], 8'(127 - 24 + below(3)), value[22:0] & 23'h7};
        11: return {value[31], 8'h7F, 20'h0, value[2:0]};
        12: return {value[31], 8'h02, value[22:0]};
        default: return {value[31], 8'hFD + 8'(below(2)), value[22:0]};
      endcase
    endfunction

    function row_t normal_row(int spread);
      row_t row;
      for (int element = 0; element < 4; element++)
        row[32*element +: 32] = normal(spread);
      return row;
    endfunction

    function row_t mixed_row(int special_percent, int spread);
      row_t row;
      for (int element = 0; element < 4; element++)
        row[32*element +: 32] = chance(special_percent) ? special() : normal(spread);
      return row;
    endfunction
  endclass

  // ==========================================================================
  // Counter and sticky status bit
  // ==========================================================================

  // The count that a register holds lies between two running totals: events
  // that it has surely counted and events that it may have counted. A clear
  // moves a window over them, since the core takes the write at a cycle that
  // the APB side cannot see.
  class counter_model;
    longint sure;
    longint maybe;
    longint sure_lagged;
    longint history[$];
    longint clear_low;
    longint clear_high;

    function new();
      reset();
    endfunction

    function void reset();
      sure        = 0;
      maybe       = 0;
      sure_lagged = 0;
      clear_low   = 0;
      clear_high  = 0;
      history.delete();
    endfunction

    function void event_sure(int count = 1);
      sure  += count;
      maybe += count;
    endfunction

    function void event_maybe(int count = 1);
      maybe += count;
    endfunction

    function void event_later(int count = 1);
      sure += count;
    endfunction

    function void tick();
      history.push_back(sure);
      while (history.size() > EVENT_LAG)
        void'(history.pop_front());
      sure_lagged = history[0];
    endfunction

    // Bounds of a read that started when sure_lagged was start_sure
    function void bounds(longint start_sure, output longint low, output longint high);
      low  = start_sure - clear_high;
      high = maybe - clear_low;
      if (low < 0)
        low = 0;
    endfunction

    function void clear(longint start_sure, bit certain);
      if (certain) begin
        clear_low  = start_sure;
        clear_high = maybe;
      end else begin
        if (start_sure < clear_low)
          clear_low = start_sure;
        clear_high = maybe;
      end
    endfunction
  endclass

  // ==========================================================================
  // AXI4 plan of a drain
  // ==========================================================================

  typedef struct {
    logic [39:0] address;
    logic [7:0]  length;
    logic [3:0]  id;
    int          serial;
    int          drain;
  } burst_t;

  // A drain whose base or ID was being written at its acceptance is planned
  // once its first write address shows which values it took. Choice c takes
  // the previous BASE_LO, BASE_HI and AXI_ID where bits 0, 1 and 2 are set.
  typedef struct {
    int          first;
    int          bound;
    int          serial;
    logic [39:0] base[8];
    logic [3:0]  id[8];
    logic [7:0]  choices;
  } open_drain_t;

  typedef struct {
    logic [39:0] address;
    int          even_row;
    bit          even_valid;
    bit          odd_valid;
    bit          last;
    int          burst;
    int          drain;
    bit          drain_end;
  } beat_t;

  // ==========================================================================
  // Tile, drain pointer and registers
  // ==========================================================================

  // Each row holds a set of values that it may have. The set has one member
  // unless an update met a pending drain of its row, whose outcome is free.
  // While a row waits for its drained beat it holds pairs: the value that
  // the beat may carry and the row's next sum that goes with it.
  localparam int PAIR_LIMIT = 4096;

  class tile_model;
    row_t        value[TILE_ROWS][$];
    row_t        drained[TILE_ROWS][$];
    bit          pending[TILE_ROWS];
    bit          late_row[TILE_ROWS];
    int          late_updates;
    int          late_in_drain;
    int          late_in_next;
    int          late_split;
    int          pointer;
    int          previous_pointer;
    longint      pointer_cycle;

    logic [31:0] base_lo;
    logic [31:0] base_hi;
    logic [31:0] axi_id;
    logic [31:0] base_lo_other;
    logic [31:0] base_hi_other;
    logic [31:0] axi_id_other;
    bit          base_lo_known;
    bit          base_hi_known;
    bit          axi_id_known;

    bit          busy;
    longint      busy_cycle;

    burst_t      bursts[$];
    beat_t       beats[$];
    int          bursts_planned;
    int          drains_planned;
    int          drains_done;
    open_drain_t open_drain;
    bit          open_drain_valid;
    int          open_drains;
    int          open_took_new;
    int          open_took_old;

    counter_model updates;
    counter_model rows;
    counter_model stalls;
    counter_model shrinks;
    counter_model errors;
    counter_model bound_error;
    counter_model axi_error;

    int          mismatches;
    string       last_message;

    function new();
      updates     = new();
      rows        = new();
      stalls      = new();
      shrinks     = new();
      errors      = new();
      bound_error = new();
      axi_error   = new();
      bursts_planned = 0;
      drains_planned = 0;
      drains_done    = 0;
      open_drains    = 0;
      open_took_new  = 0;
      open_took_old  = 0;
      mismatches     = 0;
      late_updates   = 0;
      late_in_drain  = 0;
      late_in_next   = 0;
      late_split     = 0;
      core_reset(0);
    endfunction

    function void core_reset(longint cycle);
      for (int row = 0; row < TILE_ROWS; row++) begin
        value[row].delete();
        value[row].push_back('0);
        drained[row].delete();
        pending[row]  = 0;
        late_row[row] = 0;
      end
      pointer          = 0;
      previous_pointer = 0;
      pointer_cycle    = cycle;
      base_lo          = 0;
      base_hi          = 0;
      axi_id           = 0;
      base_lo_other    = 0;
      base_hi_other    = 0;
      axi_id_other     = 0;
      base_lo_known    = 1;
      base_hi_known    = 1;
      axi_id_known     = 1;
      busy             = 0;
      busy_cycle       = cycle;
      drains_done      = drains_planned;
      open_drain_valid = 0;
      bursts.delete();
      beats.delete();
      updates.reset();
      rows.reset();
      stalls.reset();
      shrinks.reset();
      errors.reset();
      bound_error.reset();
      axi_error.reset();
    endfunction

    function void tick();
      updates.tick();
      rows.tick();
      stalls.tick();
      shrinks.tick();
      errors.tick();
      bound_error.tick();
      axi_error.tick();
    endfunction

    // ------------------------------------------------------------------------
    // Updates
    // ------------------------------------------------------------------------

    static function void add_unique(ref row_t set[$], input row_t member);
      foreach (set[index])
        if (set[index] === member)
          return;
      set.push_back(member);
    endfunction

    function void update(int row, row_t data);
      row_t next_drained[$];
      row_t next_value[$];
      bit   seen;
      updates.event_sure();
      if (!pending[row]) begin
        for (int index = 0; index < value[row].size(); index++)
          value[row][index] = row_add(value[row][index], data);
        return;
      end

      // An update behind the command to a row of the pending drain goes to
      // the drained value or to the next sum.
      late_updates++;
      late_row[row] = 1;
      for (int index = 0; index < drained[row].size(); index++) begin
        row_t with_drain = row_add(drained[row][index], data);
        row_t with_next  = row_add(value[row][index], data);
        for (int choice = 0; choice < 2; choice++) begin
          row_t first  = choice == 0 ? with_drain : drained[row][index];
          row_t second = choice == 0 ? value[row][index] : with_next;
          seen = 0;
          foreach (next_drained[other])
            if (next_drained[other] === first && next_value[other] === second)
              seen = 1;
          if (!seen) begin
            next_drained.push_back(first);
            next_value.push_back(second);
          end
        end
      end
      drained[row] = next_drained;
      value[row]   = next_value;
    endfunction

    // ------------------------------------------------------------------------
    // Shrink commands
    // ------------------------------------------------------------------------

    function logic [39:0] base_address();
      return {base_hi[7:0], base_lo[31:5], 5'b0};
    endfunction

    function bit config_known();
      return base_lo_known && base_hi_known && axi_id_known;
    endfunction

    function logic [39:0] base_address_of(int choice);
      logic [31:0] low  = choice[0] ? base_lo_other : base_lo;
      logic [31:0] high = choice[1] ? base_hi_other : base_hi;
      return {high[7:0], low[31:5], 5'b0};
    endfunction

    function logic [3:0] axi_id_of(int choice);
      return choice[2] ? axi_id_other[3:0] : axi_id[3:0];
    endfunction

    // Choices that the values which are not known allow
    function logic [7:0] config_choices();
      logic [7:0] choices = '0;
      for (int choice = 0; choice < 8; choice++)
        if (!(choice[0] && base_lo_known) && !(choice[1] && base_hi_known) && !(choice[2] && axi_id_known))
          choices[choice] = 1;
      return choices;
    endfunction

    // First burst of a drain of rows first to bound at the given base
    static function void first_burst(int first, int bound, logic [39:0] base, output logic [39:0] address,
                                     output logic [7:0] length);
      int first_offset = (16 * first) & ~31;
      int last_offset  = (16 * bound) & ~31;
      int beats        = 1;
      address = base + 40'(first_offset);
      for (int offset = first_offset; offset < last_offset; offset += 32) begin
        if (((base + 40'(offset) + 40'd32) & 40'h1FF) == 0)
          break;
        beats++;
      end
      length = 8'(beats - 1);
    endfunction

    // Beats and bursts, by offset from the base because the address wraps
    // at 40 bits
    function void plan_drain(int first, int bound, logic [39:0] base, logic [3:0] id, int serial);
      logic [39:0] address;
      int          first_offset;
      int          last_offset;
      int          burst_beats;
      first_offset = (16 * first) & ~31;
      last_offset  = (16 * bound) & ~31;
      burst_beats  = 0;
      for (int offset = first_offset; offset <= last_offset; offset += 32) begin
        beat_t beat;
        address         = base + 40'(offset);
        beat.address    = address;
        beat.even_row   = offset / 16;
        beat.even_valid = beat.even_row >= first;
        beat.odd_valid  = beat.even_row + 1 <= bound;
        beat.last       = offset == last_offset || ((address + 40'd32) & 40'h1FF) == 0;
        beat.burst      = bursts_planned;
        beat.drain      = serial;
        beat.drain_end  = offset == last_offset;
        beats.push_back(beat);
        burst_beats++;
        if (beat.last) begin
          burst_t burst;
          burst.address = address - 40'(32 * (burst_beats - 1));
          burst.length  = 8'(burst_beats - 1);
          burst.id      = id;
          burst.serial  = bursts_planned;
          burst.drain   = serial;
          bursts.push_back(burst);
          bursts_planned++;
          burst_beats = 0;
        end
      end
    endfunction

    // Returns 1 for a drain, 0 for a bound error
    function bit shrink(int bound, longint cycle);
      logic [7:0] choices;
      shrinks.event_sure();
      if (bound < pointer) begin
        errors.event_sure();
        bound_error.event_sure();
        return 0;
      end

      // Snapshot of rows P to B
      for (int row = pointer; row <= bound; row++) begin
        if (pending[row]) begin
          mismatches++;
          last_message = $sformatf("bench limit: row %0d is in two pending drains", row);
        end
        drained[row] = value[row];
        value[row].delete();
        for (int index = 0; index < drained[row].size(); index++)
          value[row].push_back('0);
        pending[row] = 1;
      end
      rows.event_maybe(bound - pointer + 1);

      choices = config_choices();
      if (choices == 8'h01) begin
        plan_drain(pointer, bound, base_address(), axi_id[3:0], drains_planned);
      end else begin
        if (open_drain_valid) begin
          mismatches++;
          last_message = "bench limit: two drains wait for their base and ID";
        end
        open_drain.first   = pointer;
        open_drain.bound   = bound;
        open_drain.serial  = drains_planned;
        open_drain.choices = choices;
        for (int choice = 0; choice < 8; choice++) begin
          open_drain.base[choice] = base_address_of(choice);
          open_drain.id[choice]   = axi_id_of(choice);
        end
        open_drain_valid = 1;
        open_drains++;
      end
      drains_planned++;

      previous_pointer = pointer;
      pointer          = bound == TILE_ROWS - 1 ? 0 : bound + 1;
      pointer_cycle    = cycle;
      busy             = 1;
      busy_cycle       = cycle;
      return 1;
    endfunction

    // Plans the open drain from its first write address. Returns 0 when no
    // choice gives that address, length and ID.
    function bit settle_drain(logic [39:0] address, logic [7:0] length, logic [3:0] id);
      logic [39:0] expected_address;
      logic [7:0]  expected_length;
      int          taken = -1;
      for (int choice = 0; choice < 8; choice++) begin
        if (!open_drain.choices[choice])
          continue;
        first_burst(open_drain.first, open_drain.bound, open_drain.base[choice], expected_address, expected_length);
        if (expected_address === address && expected_length === length && open_drain.id[choice] === id) begin
          taken = choice;
          break;
        end
      end
      open_drain_valid = 0;
      if (taken < 0) begin
        last_message = $sformatf("write address %h len %0d id %h fits neither the old nor the new base and ID of the drain:",
                                 address, length, id);
        for (int choice = 0; choice < 8; choice++)
          if (open_drain.choices[choice]) begin
            first_burst(open_drain.first, open_drain.bound, open_drain.base[choice], expected_address, expected_length);
            last_message = {last_message, $sformatf(" %h len %0d id %h", expected_address, expected_length,
                                                    open_drain.id[choice])};
          end
        plan_drain(open_drain.first, open_drain.bound, open_drain.base[0], open_drain.id[0], open_drain.serial);
        return 0;
      end
      if (taken == 0)
        open_took_new++;
      else
        open_took_old++;
      plan_drain(open_drain.first, open_drain.bound, open_drain.base[taken], open_drain.id[taken], open_drain.serial);
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Drained rows
    // ------------------------------------------------------------------------

    function string show_set(ref row_t set[$]);
      string text = "";
      foreach (set[index]) begin
        if (index == 4) begin
          text = {text, $sformatf(" ... (%0d in all)", set.size())};
          break;
        end
        text = {text, $sformatf(" %032h", set[index])};
      end
      return text;
    endfunction

    // Checks one drained row and returns 1 when it matches
    function bit drained_row(int row, row_t observed);
      row_t next_value[$];
      rows.event_later();
      if (!pending[row]) begin
        last_message = $sformatf("row %0d drained but not pending", row);
        return 0;
      end
      for (int index = 0; index < drained[row].size(); index++)
        if (drained[row][index] === observed)
          tile_model::add_unique(next_value, value[row][index]);
      if (next_value.size() == 0) begin
        last_message = $sformatf("row %0d drained %032h, expected%s", row, observed, show_set(drained[row]));
        value[row] = {'0};
        drained[row].delete();
        pending[row]  = 0;
        late_row[row] = 0;
        return 0;
      end
      // Which way the late updates of the row went
      if (late_row[row]) begin
        if (observed === drained[row][0])
          late_in_drain++;
        else if (observed === drained[row][drained[row].size() - 1])
          late_in_next++;
        else
          late_split++;
      end
      late_row[row] = 0;
      value[row] = next_value;
      drained[row].delete();
      pending[row] = 0;
      return 1;
    endfunction

    function bit row_pairs_overflow(int row);
      return drained[row].size() > PAIR_LIMIT || value[row].size() > PAIR_LIMIT;
    endfunction
  endclass

endpackage
