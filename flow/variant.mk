# ============================================================================
# variant.mk : level names and defines of the two builds
# ============================================================================

# The four-lane release is the default. VARIANT = lanes8 builds the
# eight-lane derivative from the same RTL into folders of its own.
VARIANT ?=

ifeq ($(VARIANT),)
  LEVEL_SUFFIX =
  RTL_DEFINES  =
else ifeq ($(VARIANT),lanes8)
  LEVEL_SUFFIX = _lanes8
  RTL_DEFINES  = MATCHER_LANES8
else
  $(error VARIANT must be empty or lanes8, not '$(VARIANT)')
endif

BUILD         ?= build
PARTITION_NAME = match_partition$(LEVEL_SUFFIX)
TOP_NAME       = matcher$(LEVEL_SUFFIX)
