PATHS = 4
CHANNELS = 24
REF_PERIOD_PS = 50000
EDGE_MARGIN_PS = 1000
QUEUE_PENDING_LIMIT = 8
STATUS_WINDOW = 3

OPCODE_PLAN = 0x01
OPCODE_COEFFICIENTS = 0x02
OPCODE_SWAP = 0x03
OPCODE_STATUS = 0x04


def packet_words(filter_taps):
    coefficient_words = 3 if filter_taps > 4 else 2
    return {OPCODE_PLAN: 5, OPCODE_COEFFICIENTS: coefficient_words, OPCODE_SWAP: 3, OPCODE_STATUS: 1}


class CaseError(Exception):
    pass


def channel_sample(cycle, channel):
    value = (cycle * 0x9E3779B1 + channel * 0x7F4A7C15 + 0x2545F491) & 0xFFFFFFFF
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & 0xFFFFFFFF
    value ^= value >> 13
    return value & 0xFFFFF


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def filter_output(coefficients, taps):
    if coefficients is None:
        return None
    result = 0
    for shift in (10, 0):
        total = 0
        for coefficient, word in zip(coefficients, taps):
            total += coefficient * to_signed(word >> shift, 10)
        value = max(-512, min(511, (total + 32) >> 6))
        result |= (value & 0x3FF) << shift
    return result


def encode_coefficients(taps):
    word = 0
    for index, tap in enumerate(taps):
        word |= (tap & 0xFF) << (8 * index)
    return word


def decode_coefficients(word, filter_taps):
    if word is None:
        return None
    return [to_signed(word >> (8 * index), 8) for index in range(filter_taps)]


class PlanEntry:
    def __init__(self, length, guard, bank, routes, delays, phases, last=False):
        self.length = length
        self.guard = guard
        self.bank = bank
        self.routes = list(routes)
        self.delays = list(delays)
        self.phases = list(phases)
        self.last = last

    def encode(self):
        value = self.length & 0xFFFFF
        value |= (self.guard & 0xFF) << 20
        value |= (self.bank & 0xFF) << 28
        value |= int(self.last) << 36
        for path in range(PATHS):
            value |= (self.routes[path] & 0x1F) << (37 + 5 * path)
            value |= (self.delays[path] & 0xFF) << (64 + 8 * path)
            value |= (self.phases[path] & 0xFF) << (96 + 8 * path)
        return value

    @classmethod
    def decode(cls, value):
        return cls(
            length=value & 0xFFFFF,
            guard=(value >> 20) & 0xFF,
            bank=(value >> 28) & 0xFF,
            last=bool((value >> 36) & 1),
            routes=[(value >> (37 + 5 * path)) & 0x1F for path in range(PATHS)],
            delays=[(value >> (64 + 8 * path)) & 0xFF for path in range(PATHS)],
            phases=[(value >> (96 + 8 * path)) & 0xFF for path in range(PATHS)],
        )


class Clocks:
    def __init__(self, period_fs, ref_phase_ps):
        self.period_fs = period_fs
        self.ref_phase_ps = ref_phase_ps

    def sample_edge(self, edge):
        return (edge * self.period_fs + 500) // 1000

    def drive_time(self, cycle):
        return ((cycle - 1) * self.period_fs + self.period_fs // 2 + 500) // 1000

    def ref_edge(self, index):
        return self.ref_phase_ps + REF_PERIOD_PS * index

    def first_sample_edge_after(self, time):
        edge = max(1, (time * 1000) // self.period_fs)
        while self.sample_edge(edge) <= time:
            edge += 1
        while edge > 1 and self.sample_edge(edge - 1) > time:
            edge -= 1
        return edge

    def first_ref_edge_after(self, time):
        index = max(0, (time - self.ref_phase_ps) // REF_PERIOD_PS)
        while self.ref_edge(index) <= time:
            index += 1
        return index

    def sample_distance(self, time):
        edge = self.first_sample_edge_after(time)
        before = self.sample_edge(edge - 1) if edge > 1 else -10 ** 9
        return min(self.sample_edge(edge) - time, time - before)

    def ref_distance(self, time):
        index = self.first_ref_edge_after(time)
        before = self.ref_edge(index - 1) if index > 0 else -10 ** 9
        return min(self.ref_edge(index) - time, time - before)


class Word:
    __slots__ = ("sample", "valid", "marker", "bank")

    def __init__(self, sample=0, valid=0, marker=0, bank=0):
        self.sample = sample
        self.valid = valid
        self.marker = marker
        self.bank = bank


ZERO_WORD = Word()


class Descriptor:
    __slots__ = ("write", "delay", "guard", "route_valid", "coefficients")

    def __init__(self, write, delay, guard, route_valid, coefficients):
        self.write = write
        self.delay = delay
        self.guard = guard
        self.route_valid = route_valid
        self.coefficients = coefficients


class Meta:
    __slots__ = ("valid", "marker", "bank", "guard", "coefficients")

    def __init__(self, valid=0, marker=0, bank=0, guard=0, coefficients=None):
        self.valid = valid
        self.marker = marker
        self.bank = bank
        self.guard = guard
        self.coefficients = coefficients


class Lane:
    def __init__(self, filter_taps, sum_stage):
        self.staged_delay = 0
        self.staged_guard = 0
        self.staged_route_valid = 0
        self.staged_coefficients = [0] * filter_taps
        self.queue = []
        self.owner = None
        self.history = {}
        self.read_word = ZERO_WORD
        self.read_meta = Meta()
        self.taps = [0] * filter_taps
        self.tap_meta = Meta()
        self.coefficients = [0] * filter_taps
        self.product = (0, Meta())
        # the sum register, and with the sum stage the register behind it
        self.sums = [(0, Meta())] * (2 if sum_stage else 1)
        self.guard_count = 0
        self.out_data = 0
        self.out_valid = 0
        self.out_flip = 0
        self.out_bank = 0

    def output_stage(self):
        value, meta = self.sums[0]
        count = meta.guard if meta.marker else self.guard_count
        zero = count > 0
        self.guard_count = count - 1 if count > 0 else 0
        self.out_data = 0 if zero else value
        self.out_valid = meta.valid
        self.out_flip = meta.marker
        if meta.marker:
            self.out_bank = meta.bank

    def filter_stages(self):
        self.sums = self.sums[1:] + [self.product]
        self.product = (filter_output(self.coefficients, self.taps), self.tap_meta)
        self.taps = [self.read_word.sample] + self.taps[:-1]
        self.tap_meta = self.read_meta
        if self.read_meta.marker:
            self.coefficients = self.read_meta.coefficients

    def write(self, edge, word):
        self.history[edge] = word
        self.history.pop(edge - 600, None)
        if word.marker:
            self.queue.append(Descriptor(edge, self.staged_delay, self.staged_guard,
                                         self.staged_route_valid, self.staged_coefficients))
            if len(self.queue) > QUEUE_PENDING_LIMIT:
                raise CaseError(f"boundary queue over {QUEUE_PENDING_LIMIT + 1} entries at edge {edge}")

    def read(self, edge):
        started = [index for index, entry in enumerate(self.queue) if entry.write + entry.delay <= edge]
        dropped = False
        if started:
            newest = started[-1]
            dropped = newest > 0
            self.owner = self.queue[newest]
            self.queue = self.queue[newest + 1:]
        if self.owner is None:
            self.read_word = ZERO_WORD
            self.read_meta = Meta()
            return dropped
        address = edge - self.owner.delay
        if self.queue and address >= self.queue[0].write:
            self.read_word = ZERO_WORD
            self.read_meta = Meta(valid=self.queue[0].route_valid)
            return dropped
        word = self.history[address]
        self.read_word = word
        if word.marker:
            self.read_meta = Meta(word.valid, 1, word.bank, self.owner.guard, self.owner.coefficients)
        else:
            self.read_meta = Meta(word.valid)
        return dropped


class Snapshot:
    def __init__(self, edge, words):
        self.edge = edge
        self.words = words
        self.masks = [0xFFFFFFFF] * 5

    def hide(self, word, mask):
        self.masks[word] &= ~mask & 0xFFFFFFFF


STATUS_FIELDS = {
    "dwell_dropped": (4, 0x00000002),
}


class SampleState:
    def __init__(self, filter_taps, sum_stage):
        self.flag_stages = [0, 0, 0, 0]
        self.ref_copy = [0, 0]
        self.last_seen = 0
        self.event = 0
        self.quiet_count = 0
        self.last_time = 0
        self.epoch_count = 0
        self.epoch_armed = 0
        self.epoch_threshold = 0

        self.plan_active = 0
        self.active_bank = 0
        self.swap_armed = 0
        self.threshold = 0
        self.armed_edge = -1

        self.next_boundary = None
        self.staged_length = 32
        self.staged_bank = 0
        self.staged_routes = [0] * PATHS
        self.staged_last = 0
        self.staged_index = 0
        self.staged_valid = False
        self.routes = [0] * PATHS
        self.bank = 0
        self.boundary = 0
        self.current_entry = 0
        self.plan_reads = {}
        self.stagings = {}
        self.coefficient_reads = {}
        self.coefficient_stagings = {}

        self.pipe = [[ZERO_WORD] * PATHS for _ in range(4)]
        self.lanes = [Lane(filter_taps, sum_stage) for _ in range(PATHS)]

        self.cfg_ready = 0
        self.parser = "idle"
        self.packet = []
        self.bad = 0
        self.rejected = 0
        self.flags = {"short_dwell": 0, "dwell_dropped": 0, "swap_done": 0}
        self.wanted = 0
        self.sending = None
        self.snapshot = None
        self.status_zero = 1


class Inputs:
    def __init__(self, ch_valid=1, cfg_valid=0, cfg_data=0, cfg_last=0, sts_ready=1):
        self.ch_valid = ch_valid
        self.cfg_valid = cfg_valid
        self.cfg_data = cfg_data
        self.cfg_last = cfg_last
        self.sts_ready = sts_ready


class Outputs:
    def __init__(self, state):
        if state is None:
            self.known = False
            return
        self.known = True
        lanes = state.lanes
        self.bf_data = [lane.out_data for lane in lanes]
        self.bf_valid = sum(lane.out_valid << path for path, lane in enumerate(lanes))
        self.bf_flip = sum(lane.out_flip << path for path, lane in enumerate(lanes))
        self.bf_bank = sum(lane.out_bank << (8 * path) for path, lane in enumerate(lanes))
        self.cfg_ready = state.cfg_ready
        self.sts_valid = 1 if state.sending is not None else 0
        self.sts_last = 1 if state.sending == 4 else 0
        self.snapshot = state.snapshot
        self.sts_word = state.sending
        self.sts_zero = state.status_zero


class Model:
    def __init__(self, period_fs, ref_phase_ps, filter_taps=4, sum_stage=False):
        self.clocks = Clocks(period_fs, ref_phase_ps)
        self.filter_taps = filter_taps
        self.sum_stage = sum_stage
        self.packet_words = packet_words(filter_taps)
        # status word 0 gives the filter length in [15:8] except at four taps
        self.status_taps = 0 if filter_taps == 4 else filter_taps
        self.edge = 0
        self.plan = [[None] * 256 for _ in range(2)]
        self.coefficients = [[None] * 256 for _ in range(PATHS)]
        self.memory_writes = {}
        self.async_events = []
        self.async_done = 0
        self.levels = {"rst_sample_n": 0, "rst_ref_n": 0, "tref_epoch": 0, "tref_time": 0}
        self.time = 0

        self.ref_index = 0
        self.ref_sync = [0, 0]
        self.flag = 0
        self.held_time = None
        self.last_accept = None

        self.reset_sync = [None, None]
        self.written_banks = {}
        self.state = None
        self.outputs = Outputs(None)
        self.trace = []
        self.snapshots = []
        self.field_changes = []
        self.uncertain_flags = set()

    # asynchronous inputs

    def schedule(self, time, signal, value):
        if time <= self.time:
            raise CaseError(f"{signal} scheduled at {time} ps, which is already past")
        if signal in ("rst_sample_n", "rst_ref_n"):
            if self.clocks.sample_distance(time) < EDGE_MARGIN_PS:
                raise CaseError(f"{signal} change at {time} ps lies within 1 ns of a clk_sample edge")
            if signal == "rst_ref_n" and self.clocks.ref_distance(time) < EDGE_MARGIN_PS:
                raise CaseError(f"rst_ref_n change at {time} ps lies within 1 ns of a clk_ref edge")
        position = len(self.async_events)
        while position > self.async_done and self.async_events[position - 1][0] > time:
            position -= 1
        self.async_events.insert(position, (time, signal, value))

    def _apply_async(self, signal, value):
        self.levels[signal] = value
        if signal == "rst_ref_n" and value == 0:
            self.ref_sync = [0, 0]
            self.flag = 0
            self.last_accept = None

    def _ref_edge(self, index):
        time = self.clocks.ref_edge(index)
        functional = self.levels["rst_ref_n"] == 1 and self.ref_sync[1] == 1

        # only edges that sample an epoch are held 1 ns clear of clk_sample, because against 7.8125 ns the
        # clk_ref edges fall on five phases 1.5625 ns apart and two of them always lie within 0.79 ns
        if self.levels["tref_epoch"]:
            if self.clocks.sample_distance(time) < EDGE_MARGIN_PS:
                raise CaseError(f"epoch sampled at clk_ref edge {time} ps, within 1 ns of a clk_sample edge")
            if not functional:
                self.trace.append((self.edge, "epoch_in_reset", index))
            elif self.last_accept is not None and index - self.last_accept < 8:
                self.trace.append((self.edge, "epoch_ignored", index))
            else:
                self.held_time = self.levels["tref_time"]
                self.flag ^= 1
                self.last_accept = index
                self.trace.append((self.edge, "epoch_accepted", (index, time, self.held_time)))
        if self.levels["rst_ref_n"] == 1:
            self.ref_sync = [1, self.ref_sync[0]]

    def _advance(self, until):
        while True:
            ref_time = self.clocks.ref_edge(self.ref_index)
            if self.async_done < len(self.async_events):
                async_time = self.async_events[self.async_done][0]
            else:
                async_time = None
            if async_time is not None and async_time < until and async_time <= ref_time:
                _, signal, value = self.async_events[self.async_done]
                self.async_done += 1
                self.time = async_time
                self._apply_async(signal, value)
            elif ref_time < until:
                self.time = ref_time
                self._ref_edge(self.ref_index)
                self.ref_index += 1
            else:
                break
        self.time = until

    # sample edge

    def step(self, inputs):
        edge = self.edge + 1
        self.edge = edge
        self._advance(self.clocks.sample_edge(edge))

        previous_sync = self.reset_sync[1]
        self.reset_sync = [self.levels["rst_sample_n"], self.reset_sync[0]]
        self.written_banks = {edge: []}
        for target, index, value in self.memory_writes.pop(edge, []):
            target[index] = value
            self.written_banks[edge].append(target)

        if previous_sync == 1 and self.reset_sync[1] == 1:
            self._sample_edge(edge, inputs)
        elif previous_sync == 1 and self.reset_sync[1] == 0:
            self._sample_edge(edge, inputs)

            # a coefficient write issued at the clearing edge is dropped, and a plan write lands
            # whole or not at all
            if edge + 1 in self.memory_writes:
                self.memory_writes[edge + 1] = [
                    (target, index, None) for target, index, value in self.memory_writes[edge + 1]
                    if not any(target is table for table in self.coefficients)]
            self.state = SampleState(self.filter_taps, self.sum_stage)
            self.trace.append((edge, "sample_reset", None))
        elif previous_sync == 0 or self.reset_sync[1] == 0:
            self.state = SampleState(self.filter_taps, self.sum_stage)
        else:
            self.state = None
        self.outputs = Outputs(self.state)
        return self.outputs

    def _note_change(self, edge, field):
        self.field_changes.append((edge, field))
        for snapshot in reversed(self.snapshots):
            if snapshot.edge < edge - STATUS_WINDOW:
                break
            snapshot.hide(*STATUS_FIELDS[field])
            if field == "dwell_dropped":
                self.uncertain_flags.add(field)

    def _status_words(self, state):
        flag_bits = 0
        unknown_bits = 0
        for bit, name in enumerate(("short_dwell", "dwell_dropped", "swap_done")):
            if state.flags[name] is None:
                unknown_bits |= 1 << bit
            else:
                flag_bits |= state.flags[name] << bit
        words = [
            0x84 << 24 | state.swap_armed << 18 | state.active_bank << 17 | state.plan_active << 16
            | self.status_taps << 8 | state.current_entry,
            state.last_time & 0xFFFFFFFF,
            (state.last_time >> 32) & 0xFFFF,
            state.bad << 16 | state.rejected,
            state.epoch_count << 16 | flag_bits,
        ]
        return words, unknown_bits

    def _take_snapshot(self, edge, words, unknown_bits):
        snapshot = Snapshot(edge, words)
        snapshot.hide(4, unknown_bits)
        for field in self.uncertain_flags:
            snapshot.hide(*STATUS_FIELDS[field])
        self.uncertain_flags = set()
        for change_edge, field in reversed(self.field_changes):
            if change_edge < edge - STATUS_WINDOW:
                break
            snapshot.hide(*STATUS_FIELDS[field])
            if field == "dwell_dropped":
                self.uncertain_flags.add(field)
        self.snapshots.append(snapshot)
        if len(self.snapshots) > 8:
            self.snapshots.pop(0)
        return snapshot

    def _sample_edge(self, edge, inputs):
        state = self.state
        flag_sets = {"short_dwell": 0, "dwell_dropped": 0, "swap_done": 0}
        status_before = self._status_words(state)
        shadow_bank = state.active_bank ^ 1

        # epoch detector
        blocked = state.ref_copy[1] == 0 or state.quiet_count < 8
        event = int(state.flag_stages[3] != state.last_seen and not blocked)
        state.last_seen = state.flag_stages[3]
        state.flag_stages = [self.flag] + state.flag_stages[:3]
        state.ref_copy = [self.levels["rst_ref_n"], state.ref_copy[0]]
        state.quiet_count = min(state.quiet_count + 1, 8)
        previous_event = state.event
        state.event = event
        previous_last_time = state.last_time
        if event:
            if self.held_time is None:
                raise CaseError(f"epoch event at edge {edge} takes an unknown held time")
            state.last_time = self.held_time
            state.epoch_count = (state.epoch_count + 1) & 0xFFFF
            state.epoch_armed = state.swap_armed
            state.epoch_threshold = state.threshold
            self.trace.append((edge, "epoch", self.held_time))

        # swap decision and superframe restart
        fire = False
        if previous_event:
            if state.epoch_armed and previous_last_time >= state.epoch_threshold:
                fire = True
                state.active_bank ^= 1
                state.plan_active = 1
                flag_sets["swap_done"] = 1
                self.trace.append((edge, "swap", state.active_bank))
            if state.plan_active:
                state.next_boundary = edge + 31
                state.plan_reads[edge + 1] = (state.active_bank, 0)
                self.trace.append((edge, "restart", edge + 31))

        # plan read and staging
        staging = None
        if edge in state.plan_reads:
            bank, index = state.plan_reads.pop(edge)
            if any(target is self.plan[bank] for target in self.written_banks[edge]):
                raise CaseError(f"plan write and plan read meet on bank {bank} at edge {edge}")
            state.stagings[edge + 2] = (index, self.plan[bank][index])
        if edge in state.stagings:
            staging = state.stagings.pop(edge)

        # boundary
        boundary = 0
        if state.next_boundary == edge:
            if not state.staged_valid:
                raise CaseError(f"boundary at edge {edge} with an unknown staged entry")
            boundary = 1
            state.routes = list(state.staged_routes)
            state.bank = state.staged_bank
            state.current_entry = state.staged_index
            if state.staged_last or state.staged_index == 255:
                state.next_boundary = None
            else:
                state.next_boundary = edge + state.staged_length
                state.plan_reads[edge + 2] = (state.active_bank, state.staged_index + 1)
            self.trace.append((edge, "boundary", state.staged_index))
        state.boundary = boundary

        # coefficient fetch read
        if edge in state.coefficient_reads:
            phases = state.coefficient_reads.pop(edge)
            for target in self.written_banks[edge]:
                if any(target is self.coefficients[path] for path in range(PATHS)):
                    raise CaseError(f"coefficient write and fetch meet at edge {edge}")
            if phases is None:
                state.coefficient_stagings[edge + 1] = [None] * PATHS
            else:
                state.coefficient_stagings[edge + 1] = [
                    decode_coefficients(self.coefficients[path][phases[path]], self.filter_taps)
                    for path in range(PATHS)]
        fetched = state.coefficient_stagings.pop(edge, None)

        # router capture
        captured = []
        for path in range(PATHS):
            route = state.routes[path]
            if route < CHANNELS and inputs.ch_valid:
                captured.append(Word(channel_sample(edge, route), 1, boundary, state.bank))
            else:
                captured.append(Word(0, 0, boundary, state.bank))
        written = state.pipe.pop(0)
        state.pipe.append(captured)

        # lanes
        for path, lane in enumerate(state.lanes):
            lane.output_stage()
            lane.filter_stages()
            lane.write(edge, written[path])
            if lane.read(edge):
                flag_sets["dwell_dropped"] = 1
                self._note_change(edge, "dwell_dropped")
                self.trace.append((edge, "dropped", path))
            if fetched is not None:
                lane.staged_coefficients = fetched[path]

        # staging load
        if staging is not None:
            index, value = staging
            if value is None:
                state.staged_valid = False
                flag_sets["short_dwell"] = None
                for lane in state.lanes:
                    lane.staged_delay = None
                phases = None
                self.trace.append((edge, "stage_unknown", index))
            else:
                entry = PlanEntry.decode(value)
                state.staged_valid = True
                state.staged_length = max(entry.length, 32)
                state.staged_bank = entry.bank
                state.staged_routes = entry.routes
                state.staged_last = int(entry.last)
                state.staged_index = index
                if entry.length < 32:
                    flag_sets["short_dwell"] = 1
                for path, lane in enumerate(state.lanes):
                    lane.staged_delay = entry.delays[path]
                    lane.staged_guard = entry.guard
                    lane.staged_route_valid = int(entry.routes[path] < CHANNELS)
                phases = entry.phases
                self.trace.append((edge, "stage", index))
            state.coefficient_reads[edge + 2] = phases
        for lane in state.lanes:
            if lane.queue and lane.queue[-1].delay is None:
                raise CaseError(f"a dwell with an unknown descriptor was committed at edge {edge}")

        # configuration
        request = 0
        arm = None
        if inputs.cfg_valid and state.cfg_ready:
            request, arm = self._parse(edge, state, inputs.cfg_data, inputs.cfg_last, shadow_bank)

        # status packet
        load = False
        if state.sending is not None:
            if inputs.sts_ready:
                if state.sending < 4:
                    state.sending += 1
                elif state.wanted:
                    load = True
                else:
                    state.sending = None
        elif state.wanted:
            load = True
        if load:
            state.snapshot = self._take_snapshot(edge, *status_before)
            state.sending = 0
            state.status_zero = 0
        state.wanted = int(request or (state.wanted and not load))

        # sticky flags, set wins over the snapshot clear
        for name in state.flags:
            kept = 0 if load else state.flags[name]
            if flag_sets[name] == 1 or kept == 1:
                state.flags[name] = 1
            elif flag_sets[name] is None or kept is None:
                state.flags[name] = None
            else:
                state.flags[name] = 0

        # a swap packet accepted at E or E + 1 stays armed for the next epoch
        if fire and state.armed_edge < edge - 1:
            state.swap_armed = 0
        if arm is not None:
            state.swap_armed = 1
            state.threshold = arm
            state.armed_edge = edge
            # a swap packet accepted at E replaces the armed swap, so the epoch at E fires none
            if event:
                state.epoch_armed = 0
        state.cfg_ready = int(staging is None)

    def _parse(self, edge, state, data, last, shadow_bank):
        request = 0
        arm = None
        if state.parser == "discard":
            if last:
                state.parser = "idle"
            return request, arm
        if state.parser == "idle":
            opcode = data >> 24
            if opcode == OPCODE_PLAN and state.swap_armed:
                state.rejected = (state.rejected + 1) & 0xFFFF
                self.trace.append((edge, "plan_rejected", data & 0xFF))
                state.parser = "idle" if last else "discard"
                return request, arm
            if opcode not in self.packet_words:
                self._bad(edge, state, last)
                return request, arm
            state.packet = [data]
        else:
            state.packet.append(data)
        expected = self.packet_words[state.packet[0] >> 24]
        count = len(state.packet)
        if count < expected:
            if last:
                self._bad(edge, state, last)
            else:
                state.parser = "collect"
            return request, arm
        if not last:
            self._bad(edge, state, last)
            return request, arm
        state.parser = "idle"
        header = state.packet[0]
        opcode = header >> 24
        if opcode == OPCODE_PLAN:
            value = 0
            for index, word in enumerate(state.packet[1:]):
                value |= word << (32 * index)
            self.memory_writes.setdefault(edge + 1, []).append((self.plan[shadow_bank], header & 0xFF, value))
            self.trace.append((edge, "plan_write", (shadow_bank, header & 0xFF)))
        elif opcode == OPCODE_COEFFICIENTS:
            path = (header >> 8) & 3
            # taps 0 to 3 are in the first data word and tap 4 in [7:0] of the second
            value = data if len(state.packet) == 2 else state.packet[1] | (data & 0xFF) << 32
            self.memory_writes.setdefault(edge + 1, []).append(
                (self.coefficients[path], header & 0xFF, value))
            self.trace.append((edge, "coefficient_write", (path, header & 0xFF)))
        elif opcode == OPCODE_SWAP:
            arm = state.packet[1] | (state.packet[2] & 0xFFFF) << 32
            self.trace.append((edge, "swap_armed", arm))
        else:
            request = 1
            self.trace.append((edge, "status_request", None))
        return request, arm

    def _bad(self, edge, state, last):
        state.bad = (state.bad + 1) & 0xFFFF
        state.parser = "idle" if last else "discard"
        self.trace.append((edge, "bad_packet", None))
