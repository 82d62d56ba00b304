# Pattern sets

DIGITS = "0123456789"
SEPARATORS = " -"

# Card numbers of the major schemes. The table carries no digit count for
# a card: the slot closes a card at its 20th digit, and counting in the DFA
# as well would need about 1,640 transition words against 1,024.
CARD = {
    "kind": "card",
    "first_digits": "23456",
    "open_inside_run": False,
    "min_group": 4,
    "lengths": (12, 19),
    "luhn": True,
}

IDENTIFIER = {
    "kind": "ident",
    "first_digits": "012345678",
    "open_inside_run": False,
    "forms": ((3, 2, 4), (9,)),
}

# Opens a card at every digit, inside a run too, and keeps it live through
# single separators, so a run longer than MATCH_SLOTS digits overflows.
OVERFLOW_CARD = {
    "kind": "card",
    "first_digits": DIGITS,
    "open_inside_run": True,
    "min_group": 1,
    "lengths": (12, 19),
    "luhn": True,
}

# Identifiers open at every digit and die at a separator, and a card opens
# at every 9, also inside a run. Eight digits other than 9 hold slots 0 to 7
# with identifiers, so a 9 that follows them in the run opens a card in slot
# 8 without guard. No type code marks an identifier as accepting, since one
# opens at every digit, so no identifier is ever masked.
FILL_IDENTIFIER = {
    "kind": "ident",
    "first_digits": DIGITS,
    "open_inside_run": True,
    "forms": ((9,),),
}

FILL_CARD = {
    "kind": "card",
    "first_digits": "9",
    "open_inside_run": True,
    "min_group": 4,
    "lengths": (12, 19),
    "luhn": True,
}

# Cards at every digit beside the shipped identifier fill every slot, so the
# last slots hold both kinds
PATTERN_SETS = {
    "shipped": (CARD, IDENTIFIER),
    "overflow": (OVERFLOW_CARD,),
    "dense": (OVERFLOW_CARD, IDENTIFIER),
    "fill": (FILL_CARD, FILL_IDENTIFIER),
}

CARD_DIGITS_MAX = 19
IDENT_DIGITS = 9


def is_digit(byte):
    return 0x30 <= byte <= 0x39


def is_separator(byte):
    return chr(byte) in SEPARATORS
