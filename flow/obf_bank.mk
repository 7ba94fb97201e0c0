# =============================================================================
# obf_bank.mk : bank partition settings by stage
# =============================================================================

BANK            = obf_bank
BANK_DIR        = $(BUILD)/obf_bank
BANK_SDC        = constraints/obf_bank.sdc
BANK_SRAM       = fakeram_256x128

# =============================================================================
# Synthesis
# =============================================================================

BANK_RESETS     = rst_n

# =============================================================================
# Floorplan
# =============================================================================
# Rows above the SRAMs hold the ingress and drain logic under the pins. The
# channel between the two macros of a pair is twice the halo, so it keeps no
# rows and leaves the outer macro's pins free to climb from M4 to M5 and M6.

BANK_UTILIZATION  = 0.53
BANK_MACRO_HALO   = 2.16
BANK_CHANNEL      = 4.32
BANK_NORTH_STRIP  = 10.8
BANK_CORE_MARGIN  = 2.16
BANK_TAP_DISTANCE = 25

# A core width of its own replaces the one that the utilization gives
BANK_CORE_WIDTH   ?=

BANK_FLOORPLAN_ENV = CORE_UTILIZATION=$(BANK_UTILIZATION) MACRO_HALO=$(BANK_MACRO_HALO) \
                     MACRO_CHANNEL=$(BANK_CHANNEL) NORTH_STRIP=$(BANK_NORTH_STRIP) \
                     CORE_MARGIN=$(BANK_CORE_MARGIN) TAP_DISTANCE=$(BANK_TAP_DISTANCE) \
                     SRAM_MASTER=$(BANK_SRAM) PIN_LAYER_HORIZONTAL=M4 PIN_LAYER_VERTICAL=M5 \
                     $(if $(BANK_CORE_WIDTH),CORE_WIDTH=$(BANK_CORE_WIDTH))

# =============================================================================
# Power grid
# =============================================================================
# M1 and M2 rails, M5 and M6 straps, supply pins on M6. M5 crosses the SRAMs'
# M4 supply pins.

BANK_PDN_ENV    = PDN_PIN_LAYER=M6 PDN_STRAP_PITCH=5.4 SRAM_MASTER=$(BANK_SRAM)

# =============================================================================
# Placement
# =============================================================================

BANK_PLACE_DENSITY = 0.60
BANK_SCAN_CHAINS   = clk:0-9
BANK_PLACE_ENV  = PLACE_DENSITY=$(BANK_PLACE_DENSITY) SCAN_CHAINS="$(BANK_SCAN_CHAINS)"

# Setup slack that repair after placement aims for beyond zero
BANK_SETUP_MARGIN  = 0
BANK_REPAIR_ENV = SETUP_MARGIN=$(BANK_SETUP_MARGIN)

# =============================================================================
# Routing layers
# =============================================================================
# M1 stays inside the cells.

BANK_LAYER_ENV  = MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 MIN_CLOCK_LAYER=M4 MAX_CLOCK_LAYER=M6

# =============================================================================
# Clock tree
# =============================================================================
# LVT buffers, leaf clusters of at most 24 flops within 40 um. Hold is padded
# 10 ps beyond zero because flat timing inside the top reads it a few ps
# worse than the bank alone.

BANK_CTS_CLUSTER_SIZE     = 24
BANK_CTS_CLUSTER_DIAMETER = 40
BANK_HOLD_MARGIN          = 10

BANK_CTS_ENV    = SRAM_MASTER=$(BANK_SRAM) CTS_CLUSTER_SIZE=$(BANK_CTS_CLUSTER_SIZE) \
                  CTS_CLUSTER_DIAMETER=$(BANK_CTS_CLUSTER_DIAMETER) \
                  SETUP_MARGIN=$(BANK_SETUP_MARGIN) HOLD_MARGIN=$(BANK_HOLD_MARGIN)

# =============================================================================
# Routing
# =============================================================================
# Global routing keeps a quarter of each layer's tracks in hand for the
# detailed router. Plain fillers only: the rows are filled before detailed
# routing, and decap cells would add M1 shapes under the router's pin access.
# Each threshold voltage needs its own fillers, whose implant matches the row's
# neighbours.

BANK_ROUTING_ADJUSTMENT = 0.25
BANK_FILL_CELLS         = $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

BANK_ROUTE_ENV  = ROUTING_ADJUSTMENT=$(BANK_ROUTING_ADJUSTMENT) FILL_CELLS="$(BANK_FILL_CELLS)" \
                  SETUP_MARGIN=$(BANK_SETUP_MARGIN) HOLD_MARGIN=$(BANK_HOLD_MARGIN)
