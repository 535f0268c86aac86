ifndef grade_mk
grade_mk := 1

# speed grade
# The 850 MHz grade builds by default. GRADE=1ghz builds the 1 GHz grade from the same sources, with its own
# constraints and sign-off configurations, into a build folder of its own.
GRADE ?=
ifeq ($(GRADE),)
grade :=
core_period_ns := 1.176
else ifeq ($(GRADE),1ghz)
grade := _1ghz
core_period_ns := 1.0
else
$(error GRADE is empty for the 850 MHz grade, or 1ghz)
endif

BUILD ?= build$(if $(GRADE),/$(GRADE))

# $(call sdc,LEVEL,MODE): the level's constraints of the grade
sdc = constraints/$1$(grade)_$2.sdc

endif
