from collections import deque

BANKS = 2
LIST_SLOTS = 16
LAYERS = 4
TILE_ROWS = 64


def scanner_cycles(tiles, slots=LIST_SLOTS, costs=None):
    """Read cycles of the scanner, tile after tile, as (layers read, row last).

    A tile is a list of (layer, top, bottom) in load order. The model follows the scanner
    cycle by cycle without stalls: lane b reads bank b while the bank has candidates and the
    register list otherwise. A bank read asks for a list slot at once and learns its last row
    three cycles later. A list entry read in its last row frees its slot a cycle later, and a
    read refused a slot takes one when it learns its last row, if a slot is free and its row is
    still running. With costs, the read cycles of every row are appended to it.
    """
    for tile in tiles:
        tile = [(layer, top, bottom) for layer, top, bottom in tile if bottom > top]  # only these are stored
        last = [min(TILE_ROWS - 1, (bottom - 1) >> 2) for _, top, bottom in tile]
        tails = [sum(1 for _, top, _ in tile if top <= 4 * row + 3) for row in range(TILE_ROWS)]
        live = [set(range(bank, len(tile), BANKS)) for bank in range(BANKS)]
        candidates = [{index for index in bank if index < tails[0]} for bank in live]
        counts = [len(bank) for bank in candidates]
        loaded = True
        entry = {}                      # slot: [index, pending, live, candidate]
        dropping = []
        resolving = deque([[]] * 3)     # bank reads of the last three cycles
        row = 0
        cycles = 0
        while True:
            before = [len(bank) for bank in candidates]
            none = [count <= (0 if loaded else 1) for count in counts]
            few = [count <= (1 if loaded else 2) for count in counts]
            available = sorted(slot for slot, state in entry.items() if state[3] and not state[1])
            waiting = any(state[3] and state[1] for state in entry.values())
            picks = []
            if none[0] and available:
                picks.append(available[0])
            if none[1] and len(available) > len(picks):
                picks.append(available[len(picks)])
            row_last = few[0] and few[1] and not waiting and len(available) <= sum(none)

            # entries that learn their last row
            late = []
            fills = []
            for bank, index, slot, read_row in resolving.popleft():
                ended = last[index] <= read_row
                if slot is not None:
                    fills.append((slot, ended))
                elif ended:
                    live[bank].discard(index)
                    candidates[bank].discard(index)
                elif read_row == row:
                    late.append((bank, index))

            # slots: late requests from the top, bank reads from the bottom
            free = [slot for slot in range(slots) if slot not in entry]
            for number, (bank, index) in enumerate(late):
                if len(free) > number:
                    entry[free[-1 - number]] = [index, False, True, False]
                    live[bank].discard(index)
                    candidates[bank].discard(index)
            reads = []
            layers = []
            for bank in range(BANKS):
                ahead = len(late) + sum(not none[other] for other in range(bank))
                slot = None
                if not none[bank] and len(free) > ahead:
                    slot = free[ahead - len(late)]
                if not none[bank] and candidates[bank]:
                    index = min(candidates[bank])
                    candidates[bank].discard(index)
                    layers.append(tile[index][0])
                    if slot is not None:
                        live[bank].discard(index)
                        entry[slot] = [index, True, True, False]
                    reads.append((bank, index, slot, row))
            for slot in picks:
                state = entry[slot]
                layers.append(tile[state[0]][0])
                state[3] = False
                if last[state[0]] == row:
                    state[2] = False
            for slot in dropping:
                del entry[slot]
            dropping = [slot for slot in picks if not entry[slot][2]]
            for slot, ended in fills:
                if ended:
                    del entry[slot]
                else:
                    entry[slot][1] = False
            resolving.append(reads)
            yield layers, row_last

            cycles += 1
            if row_last:
                if costs is not None:
                    costs.append(cycles)
                cycles = 0
                row += 1
                if row == TILE_ROWS:
                    break
                candidates = [{index for index in bank if index < tails[row]} for bank in live]
                for state in entry.values():
                    state[3] = state[2]
                counts = [len(bank) for bank in candidates]
                loaded = True
            else:
                counts = before
                loaded = False


def pair_schedule(tiles, depth, registered_full=False):
    """Issue cycle of the last record of every row, with a pair queue of the given depth.

    The queue issues one record a cycle. A read cycle enters the pairing only when the
    records it makes fit the queue. A row's last read cycle that completes fewer than two
    pairs also sends the lowest single left, or an empty record if it sends nothing else.
    The remaining singles drain, two a cycle, before the next row's spans enter. With
    registered_full the room check ignores the record leaving in the same cycle.
    """
    reads = scanner_cycles(tiles)
    pending = next(reads, None)
    holding = [False] * LAYERS
    draining = 0
    queue = deque()
    row_ends = []
    cycle = 0
    while pending is not None or queue or draining:
        leaving = queue.popleft() if queue else None
        if leaving:
            row_ends.append(cycle)
        room = depth - len(queue) - (1 if registered_full and leaving is not None else 0)

        # singles of the finished row
        if draining:
            count = min(2, room, draining)
            draining -= count
            queue.extend(draining == 0 and n == count - 1 for n in range(count))

        # one read cycle of both banks
        elif pending is not None:
            spans, row_last = pending
            after = list(holding)
            pairs = 0
            for layer in spans:
                pairs += after[layer]
                after[layer] = not after[layer]
            if row_last and pairs < 2:
                if any(after):
                    after[after.index(True)] = False
                    pairs += 1
                elif pairs == 0:
                    pairs = 1
            if pairs <= room:
                if row_last:
                    draining = sum(after)
                    after = [False] * LAYERS
                holding = after
                queue.extend(row_last and not draining and n == pairs - 1 for n in range(pairs))
                pending = next(reads, None)

        cycle += 1
    return row_ends


def workload_tile(layers=LAYERS, per_layer=4):
    """Full-height trapezoids with layers interleaved in index order, L0 L1 L2 L3 L0 ..."""
    return [(index % layers, 0, 4 * TILE_ROWS) for index in range(layers * per_layer)]


def steady_row_cycles(depth, registered_full=False, tiles=4):
    ends = pair_schedule([workload_tile()] * tiles, depth, registered_full)
    start = TILE_ROWS // 2
    return (ends[-1] - ends[start]) / (len(ends) - 1 - start)


def review_tiles():
    """Tiles of the row-rate review: long and one-row shapes by turns, and 32 two-row groups of 16."""
    turns = [(index % 4, 4 * row, 4 * TILE_ROWS if index % 2 == 0 else 4 * row + 4)
             for row in range(16) for index in (2 * row, 2 * row + 1)]
    groups = [(index % 4, 8 * group, 8 * group + 8) for group in range(32) for index in range(16)]
    return {"long and short": turns, "two-row groups": groups, "workload": workload_tile()}


def row_costs(tile, slots=LIST_SLOTS):
    costs = []
    for _ in scanner_cycles([tile], slots, costs):
        pass
    return costs


if __name__ == "__main__":
    print("depth  cycles/row  cycles/row (registered full)")
    for depth in (2, 3, 4):
        print(f"{depth:5}  {steady_row_cycles(depth):10.3f}  {steady_row_cycles(depth, True):10.3f}")
    print()
    print("tile            slots  read cycles a row (mean, most)")
    for name, tile in review_tiles().items():
        for slots in (0, 8, 16):
            costs = row_costs(tile, slots)
            print(f"{name:14}  {slots:5}  {sum(costs) / len(costs):6.2f} {max(costs):4}")
