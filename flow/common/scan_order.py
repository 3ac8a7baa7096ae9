#!/usr/bin/env python3
"""Order scan chains along the clock tree."""
import argparse
import collections
import sys


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Chain:
    """One chain: its fixed first and last flops and the leaf groups between."""

    def __init__(self, flops, cost, allowance):
        self.flops = flops
        self.cost = cost
        self.allowance = allowance
        self.first, self.last = flops[0], flops[-1]
        groups = collections.OrderedDict()
        for flop in flops[1:-1]:
            groups.setdefault(flop["leaf"], []).append(flop)
        self.groups = []
        for leaf, members in groups.items():
            x = sum(f["x"] for f in members) / len(members)
            y = sum(f["y"] for f in members) / len(members)
            arrival = sum(f["arrival"] for f in members) / len(members)
            self.groups.append({"leaf": leaf, "flops": members, "pos": (x, y), "arrival": arrival})

    # A hop costs its length, and more where the capturing leaf is clocked
    # later than the launching leaf less the allowance.
    def hop(self, launch, capture):
        against = capture["arrival"] - launch["arrival"] + self.allowance
        return distance(launch["pos"], capture["pos"]) + self.cost * max(0.0, against)

    def nodes(self):
        start = {"pos": (self.first["x"], self.first["y"]), "arrival": self.first["arrival"]}
        end = {"pos": (self.last["x"], self.last["y"]), "arrival": self.last["arrival"]}
        return start, end

    def tour(self):
        start, end = self.nodes()
        left = list(range(len(self.groups)))
        order = []
        current = start
        while left:
            best = min(left, key=lambda g: self.hop(current, self.groups[g]))
            left.remove(best)
            order.append(best)
            current = self.groups[best]
        return self.improve(order, start, end)

    def improve(self, order, start, end):
        for _ in range(100):
            path = [start] + [self.groups[g] for g in order] + [end]
            changed = self.two_opt(path) or self.or_opt(path)
            if not changed:
                break
            order = [node["index"] for node in path[1:-1]]
        return order

    def two_opt(self, path):
        count = len(path)
        forward = [0.0]
        backward = [0.0]
        for i in range(count - 1):
            forward.append(forward[-1] + self.hop(path[i], path[i + 1]))
            backward.append(backward[-1] + self.hop(path[i + 1], path[i]))
        best_gain, best_move = 1e-6, None
        for i in range(1, count - 2):
            for j in range(i + 1, count - 1):
                old = self.hop(path[i - 1], path[i]) + forward[j] - forward[i] + self.hop(path[j], path[j + 1])
                new = self.hop(path[i - 1], path[j]) + backward[j] - backward[i] + self.hop(path[i], path[j + 1])
                if old - new > best_gain:
                    best_gain, best_move = old - new, (i, j)
        if best_move is None:
            return False
        i, j = best_move
        path[i:j + 1] = reversed(path[i:j + 1])
        return True

    def or_opt(self, path):
        count = len(path)
        for length in (1, 2, 3):
            for i in range(1, count - length):
                j = i + length
                if j > count - 1:
                    break
                segment = path[i:j]
                removed = (self.hop(path[i - 1], segment[0]) + self.hop(segment[-1], path[j])
                           - self.hop(path[i - 1], path[j]))
                rest = path[:i] + path[j:]
                for k in range(len(rest) - 1):
                    added = (self.hop(rest[k], segment[0]) + self.hop(segment[-1], rest[k + 1])
                             - self.hop(rest[k], rest[k + 1]))
                    if removed - added > 1e-6:
                        path[:] = rest[:k + 1] + segment + rest[k + 1:]
                        return True
        return False

    def order(self):
        for index, group in enumerate(self.groups):
            group["index"] = index
        sequence = self.tour()
        result = [self.first]
        exit_pos = (self.first["x"], self.first["y"])
        for position, index in enumerate(sequence):
            members = list(self.groups[index]["flops"])
            if position + 1 < len(sequence):
                target = self.groups[sequence[position + 1]]["pos"]
            else:
                target = (self.last["x"], self.last["y"])

            # Enter at the flop nearest the last exit, leave at the one nearest the next leaf
            entry = min(members, key=lambda f: distance((f["x"], f["y"]), exit_pos))
            members.remove(entry)
            leave = min(members, key=lambda f: distance((f["x"], f["y"]), target)) if members else None
            if leave is not None:
                members.remove(leave)
            walk = [entry]
            while members:
                here = (walk[-1]["x"], walk[-1]["y"])
                step = min(members, key=lambda f: distance((f["x"], f["y"]), here))
                members.remove(step)
                walk.append(step)
            if leave is not None:
                walk.append(leave)
            result.extend(walk)
            exit_pos = (walk[-1]["x"], walk[-1]["y"])
        result.append(self.last)
        return result


def figures(flops, allowance):
    length = sum(distance((a["x"], a["y"]), (b["x"], b["y"])) for a, b in zip(flops, flops[1:]))
    crossings = sum(1 for a, b in zip(flops, flops[1:]) if a["leaf"] != b["leaf"])
    against = sum(1 for a, b in zip(flops, flops[1:])
                  if a["leaf"] != b["leaf"] and b["arrival"] - a["arrival"] + allowance > 0)
    return length, crossings, against


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flops", help="chain, flop, x and y in um, leaf net, clock arrival in ps, one per line")
    parser.add_argument("order", help="chain and flop of the new order, one per line")
    parser.add_argument("--cost", type=float, required=True, help="um of wire that each ps against the clock costs")
    parser.add_argument("--allowance", type=float, required=True, help="ps of skew against the clock left free")
    args = parser.parse_args()

    chains = collections.OrderedDict()
    with open(args.flops) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 6:
                sys.exit(f"FAIL scan order: {args.flops} line {number} is not chain, flop, x, y, leaf, arrival")
            chain, name, x, y, leaf, arrival = words
            try:
                flop = {"name": name, "x": float(x), "y": float(y), "leaf": leaf, "arrival": float(arrival)}
            except ValueError:
                sys.exit(f"FAIL scan order: {args.flops} line {number} has a bad number")
            chains.setdefault(chain, []).append(flop)
    if not chains:
        sys.exit(f"FAIL scan order: no chain in {args.flops}")

    with open(args.order, "w") as out:
        for chain, flops in chains.items():
            if len(flops) < 3:
                ordered = flops
            else:
                ordered = Chain(flops, args.cost, args.allowance).order()
            if sorted(f["name"] for f in ordered) != sorted(f["name"] for f in flops) \
                    or ordered[0] is not flops[0] or ordered[-1] is not flops[-1]:
                sys.exit(f"FAIL scan order: chain {chain} lost or moved a flop")
            before = figures(flops, args.allowance)
            after = figures(ordered, args.allowance)
            print(f"scan order: chain {chain}, {len(flops)} flops, hops between leaves {before[1]} -> {after[1]}, "
                  f"against the clock {before[2]} -> {after[2]}, length {before[0]:.0f} -> {after[0]:.0f} um",
                  flush=True)
            for flop in ordered:
                out.write(f"{chain} {flop['name']}\n")


if __name__ == "__main__":
    main()
