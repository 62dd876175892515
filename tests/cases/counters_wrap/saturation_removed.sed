# A counter at its top value takes the next event and wraps to zero.
s/events\[link\]\[index\] & ~(&counters\[link\]\[index\])/events[link][index]/
