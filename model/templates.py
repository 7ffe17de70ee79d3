from otx_model import (
    Field, Group, Template, Session, Descriptor,
    U8, U16, U32, U64, I8, I16, I32, I64, CHAR, TEXT, PRICE, NONE,
)

# order entry

NEW_ORDER_SINGLE = Template("NewOrderSingle", 1, "D", 56, [
    Field(11, TEXT, 0, 16),      # ClOrdID
    Field(55, TEXT, 16, 8),      # Symbol
    Field(44, PRICE, 24),        # Price
    Field(54, CHAR, 33),         # Side
    Field(40, CHAR, 34),         # OrdType
    Field(59, CHAR, 35),         # TimeInForce
    Field(38, U32, 36),          # OrderQty
    Field(60, U64, 40),          # TransactTime
    Field(1, TEXT, 48, 8),       # Account
])

ORDER_CANCEL_REQUEST = Template("OrderCancelRequest", 2, "F", 56, [
    Field(11, TEXT, 0, 16),      # ClOrdID
    Field(41, TEXT, 16, 16),     # OrigClOrdID
    Field(37, U64, 32),          # OrderID
    Field(60, U64, 40),          # TransactTime
    Field(55, TEXT, 48, 6),      # Symbol
    Field(54, CHAR, 54),         # Side
])

ORDER_CANCEL_REPLACE = Template("OrderCancelReplaceRequest", 3, "G", 56, [
    Field(11, TEXT, 0, 16),      # ClOrdID
    Field(41, TEXT, 16, 16),     # OrigClOrdID
    Field(44, PRICE, 32),        # Price
    Field(54, CHAR, 41),         # Side
    Field(40, CHAR, 42),         # OrdType
    Field(38, U32, 44),          # OrderQty
    Field(60, U64, 48),          # TransactTime
])

NEW_ORDER_PARTIES = Template("NewOrderSingleParties", 4, "D", 37, [
    Field(11, TEXT, 0, 12),      # ClOrdID
    Field(44, PRICE, 12),        # Price
    Field(38, U32, 21),          # OrderQty
    Field(55, TEXT, 25, 8),      # Symbol
    Field(54, CHAR, 33),         # Side
    Field(40, CHAR, 34),         # OrdType
    Field(59, CHAR, 35),         # TimeInForce
    Field(528, CHAR, 36),        # OrderCapacity
], Group(453, 8, [               # NoPartyIDs
    Field(448, TEXT, 0, 6),      # PartyID
    Field(447, CHAR, 6),         # PartyIDSource
    Field(452, U8, 7),           # PartyRole
]))

MASS_QUOTE = Template("MassQuote", 5, "i", 27, [
    Field(117, TEXT, 0, 10),     # QuoteID
    Field(537, U8, 10),          # QuoteType
    Field(60, U64, 11),          # TransactTime
    Field(1, TEXT, 19, 8),       # Account
], Group(295, 30, [              # NoQuoteEntries
    Field(299, U32, 0),          # QuoteEntryID
    Field(132, PRICE, 4),        # BidPx
    Field(133, PRICE, 13),       # OfferPx
    Field(134, U32, 22),         # BidSize
    Field(135, U32, 26),         # OfferSize
]))

# seven 64-bit integers after the header, the converters' worst case
TRADE_CAPTURE = Template("TradeCaptureReport", 6, "AE", 56, [
    Field(571, U64, 0),          # TradeReportID
    Field(880, U64, 8),          # TrdMatchID
    Field(17, U64, 16),          # ExecID
    Field(37, U64, 24),          # OrderID
    Field(32, U64, 32),          # LastQty
    Field(1056, I64, 40),        # CalculatedCcyLastQty
    Field(60, U64, 48),          # TransactTime
])

ORDER_ENTRY = [
    NEW_ORDER_SINGLE, ORDER_CANCEL_REQUEST, ORDER_CANCEL_REPLACE,
    NEW_ORDER_PARTIES, MASS_QUOTE, TRADE_CAPTURE,
]

# every type, tag lengths 1 to 4

INTEGERS = Template("IntegerSweep", 10, "U1", 40, [
    Field(5, U8, 0),
    Field(67, U16, 1),
    Field(5010, U32, 3),
    Field(5011, U64, 7),
    Field(6, I8, 15),
    Field(68, I16, 16),
    Field(5012, I32, 18),
    Field(5013, I64, 22),
    Field(7, CHAR, 30),
    Field(5014, PRICE, 31),
])

TEXT_SHORT = Template("TextShort", 11, "U2", 23, [
    Field(5101, TEXT, 0, 1),
    Field(5102, U8, 1),
    Field(5103, TEXT, 2, 2),
    Field(5104, I16, 4),
    Field(5105, TEXT, 6, 3),
    Field(5106, CHAR, 9),
    Field(5107, TEXT, 10, 4),
    Field(5108, U32, 14),
    Field(5109, TEXT, 18, 5),
])

TEXT_MEDIUM = Template("TextMedium", 12, "U3", 56, [
    Field(5111, TEXT, 0, 6),
    Field(5112, I8, 6),
    Field(5113, TEXT, 7, 7),
    Field(5114, U16, 14),
    Field(5115, TEXT, 16, 8),
    Field(5116, PRICE, 24),
    Field(5117, TEXT, 33, 9),
    Field(5118, I32, 42),
    Field(5119, TEXT, 46, 10),
])

TEXT_LONG = Template("TextLong", 13, "U4", 84, [
    Field(5121, TEXT, 0, 11),
    Field(5122, U64, 11),
    Field(5123, TEXT, 19, 12),
    Field(5124, CHAR, 31),
    Field(5125, TEXT, 32, 13),
    Field(5126, I64, 45),
    Field(5127, TEXT, 53, 14),
    Field(5128, U16, 67),
    Field(5129, TEXT, 69, 15),
])

TEXT_FULL = Template("TextFull", 14, "U5", 112, [
    Field(5131, TEXT, 0, 16),
    Field(5132, U32, 16),
    Field(5133, TEXT, 20, 17),
    Field(5134, I8, 37),
    Field(5135, TEXT, 38, 18),
    Field(5136, U64, 56),
    Field(5137, TEXT, 64, 19),
    Field(5138, PRICE, 83),
    Field(5139, TEXT, 92, 20),
])

PRICES = Template("PriceSweep", 15, "U6", 54, [
    Field(44, PRICE, 0),
    Field(99, PRICE, 9),
    Field(640, PRICE, 18),
    Field(5201, PRICE, 27),
    Field(3, PRICE, 36),
    Field(5202, PRICE, 45),
])

NARROW_GROUP = Template("NarrowGroup", 16, "U7", 5, [
    Field(5301, U32, 0),
    Field(5302, CHAR, 4),
], Group(5303, 2, [
    Field(5304, U8, 0),
    Field(5305, CHAR, 1),
]))

WIDE_GROUP = Template("WideGroup", 17, "U8", 10, [
    Field(5401, TEXT, 0, 10),
], Group(5402, 32, [
    Field(5403, TEXT, 0, 12),
    Field(5404, PRICE, 12),
    Field(5405, I64, 21),
    Field(5406, U16, 29),
    Field(5407, CHAR, 31),
]))

# a NONE and reserved codes among real fields, and a last descriptor in slot 0
# whose slot 1 holds a live descriptor that must be ignored
RESERVED = Template("ReservedCodes", 18, "U9", 7, [
    Field(5501, NONE, 0),
    Field(5502, U16, 0),
    Field(5503, 13, 2),
    Field(5504, U32, 2),
    Field(5505, 14, 6),
    Field(5506, 15, 6),
    Field(5507, CHAR, 6),
], ignored_slot=Descriptor(0, U64, 0, False, True, b"5599").encode())

EMPTY = Template("Heartbeat", 19, "0", 0, [])

NO_MSG_TYPE = Template("NoMsgType", 20, "", 4, [
    Field(5601, U32, 0),
])

GROUP_ONLY = Template("GroupOnly", 21, "UA", 0, [], Group(5701, 9, [
    Field(5702, PRICE, 0),
]))

# pairs of long fields whose start in the body is moved by the lead text
OFFSETS = Template("PairOffsets", 22, "UB", 110, [
    Field(5801, TEXT, 0, 20),
    Field(5802, U8, 20),
    Field(5803, TEXT, 21, 20),
    Field(5804, U64, 41),
    Field(5805, U64, 49),
    Field(5806, TEXT, 57, 20),
    Field(5807, PRICE, 77),
    Field(5808, I64, 86),
    Field(5809, U64, 94),
    Field(5810, I64, 102),
])


WIDE_OVERLAP = 73
WIDE_TUNING = 80


def wide_template():
    """Overlapping 64-bit fields that read one byte further each, then four tuning fields."""
    fields = [Field(9000 + k, U64, k) for k in range(WIDE_OVERLAP)]
    fields += [
        Field(9100, TEXT, WIDE_TUNING, 20),
        Field(9101, U64, WIDE_TUNING + 20),
        Field(9102, U64, WIDE_TUNING + 28),
        Field(9103, U32, WIDE_TUNING + 36),
    ]
    return Template("Wide", 24, "UW", 120, fields)


WIDE = wide_template()

SYNTHETIC = [
    INTEGERS, TEXT_SHORT, TEXT_MEDIUM, TEXT_LONG, TEXT_FULL, PRICES,
    NARROW_GROUP, WIDE_GROUP, RESERVED, EMPTY, NO_MSG_TYPE, GROUP_ONLY,
    OFFSETS, WIDE,
]

ALL_TEMPLATES = ORDER_ENTRY + SYNTHETIC

# sessions 28 to 31 hold the text limits: one byte, a full 16 bytes, and empty
SESSIONS = [
    Session("GW01", "SUBX"),
    Session("GW02", "SUBX"),
    Session("ALPHA", "SUBX"),
    Session("BETA", "SUBXEQ"),
    Session("NWIND", "SUBXFUT"),
    Session("MM7", "SUBX"),
    Session("DELTA", "SUBXOPT"),
    Session("OTXT", "SUBXUAT"),
    Session("GAMMACAP", "SUBX"),
    Session("KAPPA01", "SUBXEQ"),
    Session("LAMBDATRADE", "SUBXFUT"),
    Session("OMEGA", "SUBX"),
    Session("RIVERBANK", "SUBXOPT"),
    Session("HARBOR2", "SUBX"),
    Session("QUARRY", "SUBXEQ"),
    Session("MERIDIANFUNDS", "SUBXFUT"),
    Session("TIDE", "SUBX"),
    Session("SUMMIT3", "SUBXOPT"),
    Session("CEDARHOLD", "SUBX"),
    Session("ORBIT", "SUBXEQ"),
    Session("PINE44", "SUBXFUT"),
    Session("VERTEXMARKETS", "SUBX"),
    Session("ZEPHYR", "SUBXOPT"),
    Session("ATLAS9", "SUBXEQ"),
    Session("BOREAL", "SUBXFUT"),
    Session("COBALT", "SUBX"),
    Session("DUNE12", "SUBXOPT"),
    Session("EMBERCAPITAL", "SUBXEQ"),
    Session("Q", "X"),
    Session("ABCDEFGHIJKLMNOP", "SUBXMATCHENGINE1"),
    Session("NOTARGET", ""),
    Session("", "SUBX"),
]

# templates of the cases that the standard image does not hold; the cases that use them write their own
# descriptor image, so the image above stays as it is

SEVEN_INTEGERS = Template("SevenIntegers", 8, "D", 56, [
    Field(38, U64, 0),
    Field(44, I64, 8),
    Field(11, U64, 16),
    Field(99, I64, 24),
    Field(37, U64, 32),
    Field(1, U64, 40),
    Field(117, I64, 48),
])

# the drop_order case: the same order and a one-byte message at templateIds 1 and 2, with one pair of CompIDs in
# every session
ORDER_FIRST = Template("SevenIntegersFirst", 1, "D", 56, SEVEN_INTEGERS.fields)
ONE_BYTE = Template("OneByte", 2, "F", 1, [Field(1, U8, 0)])
GATEWAY_SESSIONS = [Session("GW", "EX")] * 32


def market_data(template_id, msg_type, words):
    """Group template whose entry takes one, two or three descriptor words."""
    if words == 1:
        return Template(f"MarketData{template_id}", template_id, msg_type, 0, [], Group(268, 10, [
            Field(279, CHAR, 0),     # MDUpdateAction
            Field(270, PRICE, 1),    # MDEntryPx
        ]))
    if words == 2:
        return Template(f"MarketData{template_id}", template_id, msg_type, 4, [
            Field(75, U32, 0),       # TradeDate
        ], Group(268, 12, [
            Field(279, CHAR, 0),     # MDUpdateAction
            Field(269, CHAR, 1),     # MDEntryType
            Field(83, U16, 2),       # RptSeq
            Field(270, PRICE, 3),    # MDEntryPx
        ]))
    return Template(f"MarketData{template_id}", template_id, msg_type, 12, [
        Field(262, TEXT, 0, 8),      # MDReqID
        Field(75, U32, 8),           # TradeDate
    ], Group(268, 31, [
        Field(279, CHAR, 0),         # MDUpdateAction
        Field(269, CHAR, 1),         # MDEntryType
        Field(55, TEXT, 2, 8),       # Symbol
        Field(270, PRICE, 10),       # MDEntryPx
        Field(271, U64, 19),         # MDEntrySize
        Field(346, I32, 27),         # NumberOfOrders
    ]))


# the same entry layouts twice: once after the standard templates and once ending at the last descriptor word
GROUP_MIDDLE = [market_data(25, "X", 1), market_data(26, "X", 2), market_data(27, "X", 3)]
GROUP_END = [market_data(28, "W", 1), market_data(29, "W", 2), market_data(30, "W", 3)]
