import sys
from collections import deque

SLOTS = 32
BURSTS_PER_TILE = 8
BEATS_PER_BURST = 4
PIPELINE_CYCLES = 16


def simulate(tile_sequence, depth, policy, latency=100, slots=SLOTS):
    """Cycles of one warp in a cycle-level estimate of the tile cache.

    tile_sequence holds, per view pixel in raster order, the tiles of its footprint (empty for a border
    pixel). The lookup takes one pixel a cycle, plus a cycle per extra miss, while the queue has room and
    enough unpinned slots exist for its misses. The read takes the head pixel once all its tiles are filled,
    one pixel a cycle, except on a cycle in which a fill beat writes a bank.
    """
    slot_of = {}
    slot_tile = [None] * slots
    slot_pins = [0] * slots
    slot_stamp = [-1] * slots
    slot_ready = [0] * slots
    address_queue = deque()
    fill_cycles = set()
    queue = deque()
    read_free = 0
    lookup_free = 0
    next_pixel = 0
    issued = 0
    fills = 0
    cycle = 0
    total = len(tile_sequence)

    while issued < total:
        # READ
        if queue and cycle not in fill_cycles:
            head = queue[0]
            if all(slot_ready[slot] <= cycle for slot in head):
                queue.popleft()
                for slot in head:
                    slot_pins[slot] -= 1
                issued += 1

        # ADDRESS ISSUE
        if address_queue:
            slot, burst = address_queue.popleft()
            first = max(cycle + latency, read_free)
            read_free = first + BEATS_PER_BURST
            fill_cycles.update(range(first, read_free))
            if burst == BURSTS_PER_TILE - 1:
                slot_ready[slot] = read_free

        # LOOKUP
        if cycle >= lookup_free and next_pixel < total and len(queue) < depth:
            tiles = tile_sequence[next_pixel]
            misses = [tile for tile in tiles if tile not in slot_of]
            hits = [slot_of[tile] for tile in tiles if tile in slot_of]
            candidates = [s for s in range(slots) if slot_pins[s] == 0 and s not in hits]
            if len(candidates) >= len(misses):
                candidates.sort(key=lambda s: (slot_tile[s] is not None, slot_stamp[s]))
                for slot in hits:
                    slot_pins[slot] += 1
                    if policy == "lru":
                        slot_stamp[slot] = cycle
                entry = list(hits)
                for tile, slot in zip(misses, candidates):
                    if slot_tile[slot] is not None:
                        del slot_of[slot_tile[slot]]
                    slot_tile[slot] = tile
                    slot_of[tile] = slot
                    slot_pins[slot] = 1
                    slot_stamp[slot] = cycle
                    slot_ready[slot] = 1 << 60
                    address_queue.extend((slot, burst) for burst in range(BURSTS_PER_TILE))
                    fills += 1
                    entry.append(slot)
                queue.append(entry)
                next_pixel += 1
                lookup_free = cycle + max(1, len(misses))

        cycle += 1

    return cycle + PIPELINE_CYCLES, fills


def throughput(tile_sequence, depth, policy, latency=100):
    cycles, fills = simulate(tile_sequence, depth, policy, latency)
    return len(tile_sequence) / cycles, fills


def main():
    from dataclasses import replace

    import gen_cases
    import ipm_model

    case = gen_cases.sustained_warp()
    config = case.configs[0]
    result = case.results[0]
    latency = case.memory.latency
    near = replace(config, ground_zfar=61440 - 128 * 205)
    workloads = [
        ("sustained run", config, (4, 8, 16, 24, 32, 48, 64)),
        ("near patch", near, (8, 16, 32, 64)),
        ("reset view", replace(config, view_width=512, view_height=256, ground_x0=-256 * 41, ground_zfar=61440),
         (8, 16, 32, 64)),
    ]

    print(f"pitch {result.pose.pitch / 65536:.4f} rad, latency {latency} cycles, {SLOTS} slots")
    print(f"{'workload':14} {'pixels':>7} {'tiles':>6} {'depth':>6} {'lru':>6} {'fifo':>6} {'lru fills':>10} "
          f"{'fifo fills':>11}")
    sustained = {}
    for name, workload, depths in workloads:
        sequence = ipm_model.warp_tiles(ipm_model.homography(result.pose, workload), workload)
        tiles = len({tile for pixel in sequence for tile in pixel})
        for depth in depths:
            lru, lru_fills = throughput(sequence, depth, "lru", latency)
            fifo, fifo_fills = throughput(sequence, depth, "fifo", latency)
            if workload is config:
                sustained[depth] = min(lru, fifo)
            print(f"{name:14} {len(sequence):>7} {tiles:>6} {depth:>6} {lru:>6.3f} {fifo:>6.3f} {lru_fills:>10} "
                  f"{fifo_fills:>11}")
    for goal in (0.5, 0.6):
        depth = min((d for d in sustained if sustained[d] >= goal), default=None)
        print(f"smallest depth giving {goal} px/cycle on the sustained run with either policy: {depth}")
    return 0 if sustained and max(sustained.values()) >= 0.5 else 1


if __name__ == "__main__":
    sys.exit(main())
