// Rate tests

typedef enum int {
  RATE_MIXED,
  RATE_ONE_CELL,
  RATE_ALL_MISS
} rate_pattern_t;

// traffic of the running test
rate_pattern_t rate_pattern[LINKS];
int            rate_miss_groups;
int            rate_miss_blocks;
int            rate_minimum_cells;
int            rate_maximum_cells;
bit            rate_link_used[LINKS];
int            rate_sources[LINKS][$];
int            rate_source_next[LINKS];
int            rate_batches[LINKS];
longint        rate_frames_built;
int            rate_feeder;
bit            rate_feeding;
fic_traffic    rate_staging;
int            rate_window_ms = 20;

// counters at the window edges, each with the time its read completed
longint rate_start_values[COUNTERS];
real    rate_start_times[COUNTERS];
longint rate_end_values[COUNTERS];
real    rate_end_times[COUNTERS];

// testbench state at the window edges
typedef struct {
  real    time_ns;
  longint link_cells[LINKS];
  longint credit_held[LINKS];
  longint byte_times[PORTS];
  longint busy_byte_times[PORTS];
  longint frames[PORTS];
  longint fragments[PORTS];
  longint tx_errors[PORTS];
} rate_sample_t;

rate_sample_t rate_start_sample;
rate_sample_t rate_end_sample;

`define RATE_PORT_SAMPLE(PORT) \
  sample.byte_times[PORT]      = receivers[PORT].receiver.byte_times; \
  sample.busy_byte_times[PORT] = receivers[PORT].receiver.busy_byte_times; \
  sample.frames[PORT]          = receivers[PORT].receiver.frames; \
  sample.fragments[PORT]       = receivers[PORT].receiver.fragments; \
  sample.tx_errors[PORT]       = receivers[PORT].receiver.tx_errors;

function automatic rate_sample_t rate_sample();
  rate_sample_t sample;
  sample.time_ns = $realtime;
  sample.link_cells[0] = link_a.cells_finished;
  sample.link_cells[1] = link_b.cells_finished;
  sample.credit_held[0] = link_a.credit_held_words;
  sample.credit_held[1] = link_b.credit_held_words;
  `RATE_PORT_SAMPLE(0)
  `RATE_PORT_SAMPLE(1)
  `RATE_PORT_SAMPLE(2)
  `RATE_PORT_SAMPLE(3)
  `RATE_PORT_SAMPLE(4)
  `RATE_PORT_SAMPLE(5)
  `RATE_PORT_SAMPLE(6)
  `RATE_PORT_SAMPLE(7)
  return sample;
endfunction

`undef RATE_PORT_SAMPLE

task automatic rate_read_window(output longint values[COUNTERS], output real times[COUNTERS]);
  logic [31:0] value;
  for (int i = 0; i < COUNTERS; i++) begin
    register_read(REG_COUNTER_BASE + 12'(4 * i), value);
    values[i] = longint'(value);
    times[i] = $realtime;
  end
endtask

// counter change over the window, and its rate per second
function automatic longint rate_delta(counter_index_t index);
  if (index >= COUNTERS) $fatal(1, "rate_delta: no counter %0d", index);
  return (rate_end_values[index] - rate_start_values[index]) & 64'hFFFF_FFFF;
endfunction

function automatic real rate_per_second(counter_index_t index);
  return real'(rate_delta(index)) * 1.0e9 / (rate_end_times[index] - rate_start_times[index]);
endfunction

function automatic real rate_window_seconds();
  return (rate_end_sample.time_ns - rate_start_sample.time_ns) * 1.0e-9;
endfunction

// Each figure is printed as one line that make rates gathers into its table.
function automatic void rate_figure(string name, string value, string target, bit checked, bit met);
  string verdict;
  verdict = !checked ? "shown" : met ? "met" : "not met";
  $display("figure | %s | %s | %s | %s", name, value, target, verdict);
  if (checked && !met) fail($sformatf("%s is %s, target %s", name, value, target));
endfunction

// traffic sources, each mapped to port source % 8
task automatic rate_map_sources(int link, int count, int port_step);
  int first;
  first = allocate_sources(count * port_step + PORTS);
  first = first + (PORTS - first % PORTS) % PORTS;
  for (int i = 0; i < count; i++) begin
    int source;
    source = first + (i / (PORTS / port_step)) * PORTS + (i % (PORTS / port_step)) * port_step + link % port_step;
    rate_sources[link].push_back(source);
    map_source(source, source % PORTS);
  end
endtask

// member of a set in an all-miss batch
function automatic int rate_miss_context(int link, int batch, int member, int set_index);
  int group;
  int block;
  group = batch % rate_miss_groups;
  block = (batch / rate_miss_groups) % rate_miss_blocks;
  return context_in_set(2 * (32 * block + set_index) + link, 8 * group + member);
endfunction

// map every source of the all-miss batches of a link
task automatic rate_map_miss_sources(int link);
  bit mapped[int];
  for (int batch = 0; batch < rate_miss_groups * rate_miss_blocks; batch++)
    for (int member = 0; member < 8; member++)
      for (int j = 0; j < 32; j++) begin
        int source;
        source = rate_miss_context(link, batch, member, j) >> 3;
        if (!mapped.exists(source)) begin
          mapped[source] = 1'b1;
          map_source(source, source % PORTS);
        end
      end
endtask

// one batch of frames for a link
function automatic void rate_add_batch(int link);
  case (rate_pattern[link])
    RATE_MIXED: begin
      for (int f = 0; f < 24; f++) begin
        int source;
        source = rate_sources[link][$urandom_range(rate_sources[link].size() - 1)];
        rate_staging.add_frame(link, source, source % PRIORITIES,
                               random_length(rate_minimum_cells, rate_maximum_cells));
      end
      rate_frames_built += 24;
      rate_staging.interleave(link, 6);
    end

    // sources in turn, so the ports take frames in turn
    RATE_ONE_CELL: begin
      for (int f = 0; f < 64; f++) begin
        int source;
        source = rate_sources[link][rate_source_next[link]];
        rate_source_next[link] = (rate_source_next[link] + 1) % rate_sources[link].size();
        rate_staging.add_frame(link, source, source % PRIORITIES, $urandom_range(PAYLOAD_BYTES, 4));
      end
      rate_frames_built += 64;
    end

    // Eight contexts of each of 32 sets send their first cells, then their last cells. Seven
    // other contexts of a set come between the two cells of a context, so both miss in the
    // four ways. Link A takes the even sets, link B the odd ones. With 16 groups of members
    // and 8 blocks of sets, a sweep of 128 batches on each link visits all 65,536 contexts.
    RATE_ALL_MISS: begin
      ref_cell second[$];
      for (int member = 0; member < 8; member++)
        for (int j = 0; j < 32; j++) begin
          int context_number;
          context_number = rate_miss_context(link, rate_batches[link], member, j);
          rate_staging.add_frame(link, context_number >> 3, context_number & 7,
                                 $urandom_range(2 * PAYLOAD_BYTES, PAYLOAD_BYTES + 1));
        end
      while (rate_staging.queue[link].size() > 0) begin
        traffic.queue[link].push_back(rate_staging.queue[link].pop_front());
        second.push_back(rate_staging.queue[link].pop_front());
      end
      foreach (second[i]) traffic.queue[link].push_back(second[i]);
      rate_frames_built += 256;
    end
    default: ;
  endcase
  while (rate_staging.queue[link].size() > 0) traffic.queue[link].push_back(rate_staging.queue[link].pop_front());
  rate_batches[link]++;
endfunction

// keep each link's queue topped up until the feeder is replaced or stopped
task automatic rate_feed(int feeder);
  while (rate_feeding && rate_feeder == feeder) begin
    for (int link = 0; link < LINKS; link++)
      if (rate_link_used[link]) while (traffic.queue[link].size() < 300) rate_add_batch(link);
    #2_000;
  end
endtask

task automatic rate_start_feed();
  int feeder;
  rate_feeder++;
  feeder = rate_feeder;
  rate_feeding = 1'b1;
  fork rate_feed(feeder); join_none
  start_traffic();
endtask

// progress once a millisecond
task automatic rate_progress(string name, real start, real length);
  logic [31:0] cells;
  logic [31:0] accesses;
  logic [31:0] stalls;
  logic [31:0] full;
  longint last_cells;
  real last_time;
  real next_print;
  last_cells = -1;
  next_print = start;
  while ($realtime < start + length) begin
    next_print = next_print + 1_000_000.0;
    if (next_print > start + length) next_print = start + length;
    #(next_print - $realtime);
    register_read(REG_COUNTER_BASE + 12'(4 * COUNT_CELLS_ACCEPTED), cells);
    register_read(REG_COUNTER_BASE + 12'(4 * COUNT_T2_ACCESSES), accesses);
    register_read(REG_COUNTER_BASE + 12'(4 * COUNT_STALL_CYCLES), stalls);
    register_read(REG_COUNTER_BASE + 12'(4 * COUNT_DROP_BUFFER_FULL), full);
    $display("[%0t] phase %s: %0.1f of %0.1f ms, cells accepted %0d%s, tier-2 accesses %0d, stall cycles %0d, buffer-full drops %0d, errors %0d",
             $time, name, ($realtime - start) / 1.0e6, length / 1.0e6, cells,
             last_cells < 0 ? "" : $sformatf(" (%0.3f M/s)", real'((longint'(cells) - last_cells) & 64'hFFFF_FFFF) * 1.0e3 / ($realtime - last_time)),
             accesses, stalls, full, model.errors.size() - error_mark);
    last_cells = longint'(cells);
    last_time = $realtime;
  end
endtask

// Warm up, measure over the window and stop the feed. The caller waits for the frames.
task automatic rate_measure(string name, real warm_up);
  real start;
  start = $realtime;
  rate_progress(name, start, warm_up);
  rate_start_sample = rate_sample();
  rate_read_window(rate_start_values, rate_start_times);
  $display("[%0t] phase %s: window of %0d ms starts", $time, name, rate_window_ms);
  rate_progress(name, $realtime, real'(rate_window_ms) * 1.0e6);
  rate_end_sample = rate_sample();
  rate_read_window(rate_end_values, rate_end_times);
  rate_feeding = 1'b0;
  $display("[%0t] phase %s: window ends, %0d frames built, waiting for the links and ports", $time, name,
           rate_frames_built);
endtask

// wait for every cell to leave and every frame to arrive or be counted
task automatic rate_drain(string name, bit all_delivered);
  real last_progress;
  longint last_frames;
  last_progress = $realtime;
  last_frames = -1;
  forever begin
    bit links_busy;
    links_busy = traffic.pending(0) > 0 || traffic.pending(1) > 0 || link_a.slot_cell != null ||
                 link_b.slot_cell != null;
    if (!links_busy && all_delivered && model.frames_received >= rate_frames_built) break;
    if (model.frames_received != last_frames || links_busy) begin
      last_frames = model.frames_received;
      last_progress = $realtime;
    end
    if ($realtime - last_progress > 300_000.0) begin
      if (all_delivered)
        fail($sformatf("%s: %0d of %0d frames arrived, none for 300 us", name, model.frames_received,
                       rate_frames_built));
      break;
    end
    #2_000;
  end
  link_a.traffic_enable = 1'b0;
  link_b.traffic_enable = 1'b0;
  $display("[%0t] phase %s: %0d frames received", $time, name, model.frames_received);
endtask

// Wait for a quiet point after the traffic, where the invariant monitor has checked that each
// drop reason's per-priority counters add up to its per-reason counter since the last drop.
task automatic rate_identity_point(string name);
  real start;
  start = $realtime;
  while (invariants.identity_due && $realtime - start < 200_000.0) #1000;
  if (invariants.identity_due)
    fail($sformatf("%s: no quiet point for the per-priority sums within 200 us of the drain", name));
  else
    $display("[%0t] phase %s: per-priority sums checked since the last drop, %0d checks in the run", $time,
             name, invariants.identity_checks);
endtask

// the link rates, the tier-2 figures and every port's wire
task automatic rate_common_figures(string name, bit pacing);
  real seconds;
  seconds = rate_window_seconds();
  for (int link = 0; link < LINKS; link++) begin
    real offered;
    real held;
    if (!rate_link_used[link]) continue;
    offered = real'(rate_end_sample.link_cells[link] - rate_start_sample.link_cells[link]) / seconds;
    held = real'(rate_end_sample.credit_held[link] - rate_start_sample.credit_held[link]);
    if (pacing)
      rate_figure($sformatf("%s link %s cells", name, link == 0 ? "A" : "B"),
                  $sformatf("%0.3f M/s", offered / 1.0e6), "6.25 M/s within 2 percent",
                  1'b1, offered > 6.25e6 * 0.98 && offered < 6.25e6 * 1.02);
    rate_figure($sformatf("%s link %s words held by credits", name, link == 0 ? "A" : "B"),
                $sformatf("%0.1f percent", 100.0 * held / (150.0e6 * seconds)), "none", 1'b0, 1'b0);
  end
  rate_figure($sformatf("%s tier-2 accesses per cell", name),
              $sformatf("%0.3f", real'(rate_delta(COUNT_T2_ACCESSES)) / real'(rate_delta(COUNT_CELLS_ACCEPTED) + 1)),
              "none", 1'b0, 1'b0);
  rate_figure($sformatf("%s stall cycles", name), $sformatf("%0d", rate_delta(COUNT_STALL_CYCLES)), "none", 1'b0, 1'b0);
  for (int port = 0; port < PORTS; port++) begin
    longint total;
    longint busy;
    longint frames;
    longint damaged;
    total = rate_end_sample.byte_times[port] - rate_start_sample.byte_times[port];
    busy = rate_end_sample.busy_byte_times[port] - rate_start_sample.busy_byte_times[port];
    frames = rate_end_sample.frames[port] - rate_start_sample.frames[port];
    damaged = (rate_end_sample.fragments[port] - rate_start_sample.fragments[port]) +
              (rate_end_sample.tx_errors[port] - rate_start_sample.tx_errors[port]);
    rate_figure($sformatf("%s port %0d wire", name, port),
                $sformatf("%0.1f percent busy, %0.1f with gaps, %0d frames", 100.0 * real'(busy) / real'(total + 1),
                          100.0 * real'(busy + 12 * frames) / real'(total + 1), frames),
                "none", 1'b0, 1'b0);
    rate_figure($sformatf("%s port %0d fragments and TX_ER", name, port), $sformatf("%0d", damaged), "0",
                1'b1, damaged == 0 && total > 0);
  end
endtask

function automatic void rate_intake_figure(string name, longint cells, real target);
  real intake;
  intake = real'(cells) * 1.0e9 / (rate_end_times[COUNT_CELLS_ACCEPTED] - rate_start_times[COUNT_CELLS_ACCEPTED]);
  rate_figure($sformatf("%s core intake", name), $sformatf("%0.4f M cells/s", intake / 1.0e6),
              $sformatf("%0.2f M cells/s within 0.1 percent", target / 1.0e6), 1'b1, intake > target * 0.999);
endfunction

// planted faults that the figures must catch
task automatic rate_plant_gap(string name);
  #2_000_000;
  wait (receivers[3].receiver.in_frame);
  #200;
  force receivers[3].receiver.tx_ctl = 1'b0;
  #16;
  release receivers[3].receiver.tx_ctl;
  $display("[%0t] phase %s: TX_CTL of port 3 held low for two bytes in a frame", $time, name);
endtask

task automatic rate_plants(string name);
  string plant;
  if (!$value$plusargs("rate_plant=%s", plant)) return;
  $display("[%0t] phase %s: planted fault %s", $time, name, plant);
  if (plant == "spacing") begin
    // each link offers one cell per 200 ns, 10 M cells/s together
    link_a.cell_spacing = 200.0;
    link_b.cell_spacing = 200.0;
  end else if (plant == "gap") begin
    fork rate_plant_gap(name); join_none
  end else begin
    fail($sformatf("unknown planted fault %s", plant));
  end
endtask

task automatic rate_set_up(rate_pattern_t pattern, int minimum_cells, int maximum_cells, bit use_a, bit use_b);
  void'($value$plusargs("rate_window_ms=%d", rate_window_ms));
  rate_pattern[0] = pattern;
  rate_pattern[1] = pattern;
  rate_miss_groups = 16;
  rate_miss_blocks = 8;
  rate_minimum_cells = minimum_cells;
  rate_maximum_cells = maximum_cells;
  rate_link_used[0] = use_a;
  rate_link_used[1] = use_b;
  rate_frames_built = 0;
  rate_staging = new();
  model.tag_lookup = 1'b1;
endtask

// Both links at full credit, frames of two or more cells over eight ports
task automatic test_rate_full(string name, int minimum_cells, int maximum_cells);
  rate_set_up(RATE_MIXED, minimum_cells, maximum_cells, 1'b1, 1'b1);
  rate_map_sources(0, 32, 1);
  rate_map_sources(1, 32, 1);
  rate_plants(name);
  rate_start_feed();
  rate_measure(name, 1_000_000.0);
  rate_drain(name, 1'b1);
  rate_identity_point(name);
  rate_intake_figure(name, rate_delta(COUNT_CELLS_ACCEPTED), 12.5e6);
  rate_common_figures(name, 1'b1);
endtask

// Link A alone at its full offer
task automatic test_rate_one_link(string name);
  real offer;
  real accepted;
  rate_set_up(RATE_MIXED, 2, 6, 1'b1, 1'b0);
  rate_map_sources(0, 32, 1);
  rate_plants(name);
  rate_start_feed();
  rate_measure(name, 1_000_000.0);
  rate_drain(name, 1'b1);
  rate_identity_point(name);

  // A link carries a 14-word slot per cell and an idle word after every eight cells.
  offer = 150.0e6 * 8.0 / real'(8 * LINK_SLOT_WORDS + 1);
  accepted = real'(rate_delta(COUNT_CELLS_ACCEPTED)) * 1.0e9 /
             (rate_end_times[COUNT_CELLS_ACCEPTED] - rate_start_times[COUNT_CELLS_ACCEPTED]);
  rate_figure($sformatf("%s core intake", name), $sformatf("%0.4f M cells/s", accepted / 1.0e6),
              $sformatf("link offer %0.3f M cells/s within 0.2 percent (10.7 M slots/s less idle words)", offer / 1.0e6),
              1'b1, accepted > offer * 0.998);
  rate_figure($sformatf("%s link A words of a cell held by credits", name),
              $sformatf("%0d", rate_end_sample.credit_held[0] - rate_start_sample.credit_held[0]), "0",
              1'b1, rate_end_sample.credit_held[0] == rate_start_sample.credit_held[0]);
  rate_common_figures(name, 1'b0);
endtask

// Every lookup misses, over all 65,536 contexts
task automatic test_rate_all_miss(string name);
  real sram_rate;
  real per_cell;
  longint cells;
  real started;
  rate_set_up(RATE_ALL_MISS, 2, 2, 1'b1, 1'b1);

  // Map every source to port source % 8. A source left at the map's reset value goes to port 0,
  // which is its port anyway, so those sources need no write.
  started = $realtime;
  for (int source = 0; source < (1 << SOURCE_BITS); source++) begin
    if (source % PORTS != 0) begin
      register_write(REG_MAP_INDEX, 32'(source));
      register_write(REG_MAP_DATA, 32'(source % PORTS));
    end
    model.map_write(source, source % PORTS);
    if (source % 1024 == 1023)
      $display("[%0t] phase %s: %0d sources mapped", $time, name, source + 1);
  end
  $display("[%0t] phase %s: port map written in %0.2f ms", $time, name, ($realtime - started) / 1.0e6);
  rate_plants(name);
  rate_start_feed();
  rate_measure(name, 1_000_000.0);
  rate_drain(name, 1'b1);
  rate_identity_point(name);

  cells = rate_delta(COUNT_CELLS_ACCEPTED);
  rate_intake_figure(name, cells, 12.5e6);
  sram_rate = 3.0 * rate_per_second(COUNT_T2_ACCESSES);
  per_cell = 3.0 * real'(rate_delta(COUNT_T2_ACCESSES)) / real'(cells + 1);
  rate_figure($sformatf("%s SRAM accesses", name), $sformatf("%0.2f M/s", sram_rate / 1.0e6),
              "75 M/s budget, 105 M/s limit", 1'b1, sram_rate <= 105.0e6);
  rate_figure($sformatf("%s SRAM accesses per cell", name), $sformatf("%0.3f", per_cell), "6 at most",
              1'b1, per_cell <= 6.0);
  rate_figure($sformatf("%s fills per cell", name),
              $sformatf("%0.3f", real'(rate_delta(COUNT_FILLS)) / real'(cells + 1)), "1 (every lookup misses)",
              1'b1, real'(rate_delta(COUNT_FILLS)) >= 0.999 * real'(cells));
  rate_figure($sformatf("%s spills per cell", name),
              $sformatf("%0.3f", real'(rate_delta(COUNT_SPILLS)) / real'(cells + 1)), "none", 1'b0, 1'b0);
  rate_figure($sformatf("%s prefetch hits per cell", name),
              $sformatf("%0.3f", real'(rate_delta(COUNT_PREFETCH_HITS)) / real'(cells + 1)), "none", 1'b0, 1'b0);
  rate_figure($sformatf("%s contexts visited", name),
              $sformatf("%0d", rate_staging.next_sequence.num()), "65536", 1'b1, rate_staging.next_sequence.num() == 65536);
  rate_common_figures(name, 1'b1);
endtask

// One-cell frames at full intake: the ports carry about 95 percent of them
task automatic test_rate_one_cell(string name);
  logic [31:0] value;
  longint offered;
  longint dropped;
  real fraction;
  real start;
  rate_set_up(RATE_ONE_CELL, 1, 1, 1'b1, 1'b1);
  model.lenient_order = 1'b1;
  rate_map_sources(0, 64, 2);
  rate_map_sources(1, 64, 2);
  rate_plants(name);
  rate_start_feed();

  // the window starts once the buffer has filled and frames are being dropped
  start = $realtime;
  value = 0;
  while (value == 0 && $realtime - start < 8_000_000.0) begin
    #100_000;
    register_read(REG_COUNTER_BASE + 12'(4 * COUNT_DROP_BUFFER_FULL), value);
  end
  $display("[%0t] phase %s: first buffer-full drop %0.2f ms after traffic started", $time, name,
           ($realtime - start) / 1.0e6);
  rate_measure(name, 500_000.0);
  rate_drain(name, 1'b0);
  rate_identity_point(name);

  dropped = rate_delta(COUNT_DROP_BUFFER_FULL);
  offered = rate_delta(COUNT_CELLS_ACCEPTED) + dropped;
  fraction = 100.0 * real'(dropped) / real'(offered + 1);
  rate_intake_figure(name, offered, 12.5e6);
  rate_figure($sformatf("%s frames dropped as buffer full", name),
              $sformatf("%0.2f percent (%0d of %0d)", fraction, dropped, offered),
              "about 5 percent (4.8 from wire time), 4 to 6", 1'b1, fraction >= 4.0 && fraction <= 6.0);
  rate_figure($sformatf("%s frames dropped for other reasons", name),
              $sformatf("%0d", rate_delta(COUNT_DROP_PORT_QUOTA) + rate_delta(COUNT_DROP_NOT_READY) +
                        rate_delta(COUNT_DROP_SEQUENCE) + rate_delta(COUNT_DROP_ORPHAN) +
                        rate_delta(COUNT_DROP_OVERSIZE)), "0",
              1'b1, rate_delta(COUNT_DROP_PORT_QUOTA) + rate_delta(COUNT_DROP_NOT_READY) +
              rate_delta(COUNT_DROP_SEQUENCE) + rate_delta(COUNT_DROP_ORPHAN) + rate_delta(COUNT_DROP_OVERSIZE) == 0);
  rate_common_figures(name, 1'b1);
endtask

// Full traffic with a host link reset, a link clock loss and a core reset, for the cycle match
task automatic test_rate_resets(string name);
  longint restarts_before;
  longint restarts_b;
  real took;
  real start;
  logic [31:0] value;
  int phase_ms;
  phase_ms = 2;
  void'($value$plusargs("rate_phase_ms=%d", phase_ms));

  // Link A misses on every cell, and link B sends frames of one to six cells until it too
  // misses on every cell before the core reset, so tier-2 reads are in flight at the reset.
  rate_set_up(RATE_MIXED, 1, 6, 1'b1, 1'b1);
  rate_pattern[0] = RATE_ALL_MISS;
  rate_miss_groups = 1;
  rate_miss_blocks = 1;
  model.tag_lookup = 1'b0;
  model.lenient_order = 1'b1;
  register_write(REG_TIMEOUT, 32'd2);
  rate_map_miss_sources(0);
  rate_map_miss_sources(1);
  rate_map_sources(1, 16, 1);
  rate_start_feed();
  rate_progress(name, $realtime, real'(phase_ms) * 1.0e6);

  // host reset of link A
  link_a.uncertain_window = 1'b1;
  link_a.expect_restart = 1'b1;
  restarts_before = link_a.restarts;
  register_write(REG_CONTROL, 32'h1);
  wait_restart(0, restarts_before, 1_000_000.0, took);
  $display("[%0t] phase %s: link A back in service %0.1f us after its reset command", $time, name, took / 1000.0);
  rate_progress(name, $realtime, real'(phase_ms) * 1.0e6);

  // link B clock lost for 10 us
  link_b.stop_duration = 10_000.0;
  restarts_before = link_b.restarts;
  link_b.stop_after_slot_word = 10;
  start = $realtime;
  while (!link_b.stop_done && $realtime - start < 100_000.0) #100;
  if (!link_b.stop_done) fail("link B clock never stopped");
  model.link_lost(1);
  #(link_b.stop_duration + 10.0);
  wait_restart(1, restarts_before, 1_000_000.0, took);
  $display("[%0t] phase %s: link B back in service %0.1f us after its clock returned", $time, name, took / 1000.0);
  link_b.stop_after_slot_word = -1;
  link_b.stop_done = 1'b0;
  rate_pattern[1] = RATE_ALL_MISS;
  rate_progress(name, $realtime, real'(phase_ms) * 1.0e6);

  // core reset under full traffic
  link_a.uncertain_window = 1'b1;
  link_a.expect_restart = 1'b1;
  link_b.uncertain_window = 1'b1;
  link_b.expect_restart = 1'b1;
  restarts_before = link_a.restarts;
  restarts_b = link_b.restarts;
  rate_feeding = 1'b0;
  register_write(SHELL_CONTROL, 32'h1);
  traffic.queue[0].delete();
  traffic.queue[1].delete();
  model.core_reset();
  register_read(REG_ID, value);
  if (value != FIC_ID_VALUE) fail($sformatf("first read after the core reset returned %08h", value));
  wait_core_ready(3_000_000.0);
  wait_restart(0, restarts_before, 1_000_000.0, took);
  wait_restart(1, restarts_b, 1_000_000.0, took);
  $display("[%0t] phase %s: core ready and both links in service after the core reset", $time, name);

  // traffic again, link B on fresh sources, with the counters read afresh
  register_write(REG_TIMEOUT, 32'd2);
  model.finish_frames();
  read_counters(counters_before, shell_before);
  model.clear_counts();
  model.lenient_order = 1'b1;
  for (int s = 0; s < next_source; s++) model.map_history.delete(s);
  rate_sources[1].delete();
  rate_pattern[1] = RATE_MIXED;
  rate_map_miss_sources(0);
  rate_map_sources(1, 16, 1);
  rate_staging = new();
  rate_start_feed();
  rate_progress(name, $realtime, real'(phase_ms) * 1.0e6);
  rate_feeding = 1'b0;
  rate_drain(name, 1'b0);
  rate_identity_point(name);
  #600_000;
  register_write(REG_TIMEOUT, 32'(timeout_ticks));
  phase_check_shell = 1'b0;
endtask

task automatic rate_tests(string name, inout bit found);
  case (name)
    "rate_full": begin
      found = 1'b1;
      test_rate_full(name, 2, 6);
    end
    "rate_egress": begin
      found = 1'b1;
      test_rate_full(name, 10, 28);
    end
    "rate_one_link": begin
      found = 1'b1;
      test_rate_one_link(name);
    end
    "rate_all_miss": begin
      found = 1'b1;
      test_rate_all_miss(name);
    end
    "rate_one_cell": begin
      found = 1'b1;
      test_rate_one_cell(name);
    end
    "rate_resets": begin
      found = 1'b1;
      test_rate_resets(name);
    end
    default: found = found;
  endcase
endtask
