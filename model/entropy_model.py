# Entropy encoder reference model

from collections import deque

MAX_DEPTH = 16


def code_length_counts(counts):
    # sort occupied bins by count, then bin
    leaves = sorted((count, index) for index, count in enumerate(counts) if count)
    length_counts = [0] * (MAX_DEPTH + 1)
    if len(leaves) == 1:
        length_counts[1] = 1
        return leaves, length_counts

    # merge two queues, leaf first on ties
    leaf_weights = deque(count for count, _ in leaves)
    node_weights = deque()
    taken_from_nodes = []
    for _ in range(len(leaves) - 1):
        weight = 0
        from_nodes = 0
        for _ in range(2):
            if leaf_weights and (not node_weights or leaf_weights[0] <= node_weights[0]):
                weight += leaf_weights.popleft()
            else:
                weight += node_weights.popleft()
                from_nodes += 1
        node_weights.append(weight)
        taken_from_nodes.append(from_nodes)

    # walk merges from the root
    depths = deque([0])
    for from_nodes in reversed(taken_from_nodes):
        depth = depths.popleft()
        depths.extend([depth + 1] * from_nodes)
        if depth + 1 > MAX_DEPTH:
            raise ValueError("code deeper than %d bits" % MAX_DEPTH)
        length_counts[depth + 1] += 2 - from_nodes
    return leaves, length_counts


def limit_lengths(length_counts, limit):
    length_counts = list(length_counts)
    for i in range(MAX_DEPTH, limit, -1):
        while length_counts[i]:
            j = i - 2
            while length_counts[j] == 0:
                j -= 1
            length_counts[i] -= 2
            length_counts[i - 1] += 1
            length_counts[j + 1] += 2
            length_counts[j] -= 1
    return length_counts


def canonical_codes(lengths):
    length_counts = [0] * (MAX_DEPTH + 1)
    for length in lengths:
        if length:
            length_counts[length] += 1

    # first code of each length
    next_code = [0] * (MAX_DEPTH + 1)
    for k in range(2, MAX_DEPTH + 1):
        next_code[k] = (next_code[k - 1] + length_counts[k - 1]) << 1

    # number bins in increasing order
    codes = [0] * len(lengths)
    for index, length in enumerate(lengths):
        if length:
            codes[index] = next_code[length]
            next_code[length] += 1
    return codes


def build_codes(counts, limit):
    if not 8 <= limit <= 12:
        raise ValueError("code-length limit %d outside 8..12" % limit)
    lengths = [0] * len(counts)
    if not any(counts):
        return lengths, [0] * len(counts)
    leaves, length_counts = code_length_counts(counts)
    length_counts = limit_lengths(length_counts, limit)

    # hand out lengths from the longest to the rarest leaves
    position = 0
    for length in range(limit, 0, -1):
        for _ in range(length_counts[length]):
            lengths[leaves[position][1]] = length
            position += 1
    return lengths, canonical_codes(lengths)


def bin_words(lengths, codes):
    words = []
    for base in range(0, len(lengths), 4):
        word = 0
        for offset in range(4):
            entry = (lengths[base + offset] << 12) | codes[base + offset]
            word |= entry << (16 * offset)
        words.append(word)
    return words


def payload_bits(counts, lengths):
    return sum(count * length for count, length in zip(counts, lengths))
