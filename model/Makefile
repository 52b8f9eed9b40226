# Bit-exact model build

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(MODEL_DIR)/../build/model
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -fPIC
INCLUDES := -I$(MODEL_DIR)/include -I$(MODEL_DIR)/src

LIBRARY_SOURCES := $(wildcard $(MODEL_DIR)/src/*.cpp)
LIBRARY_OBJECTS := $(patsubst $(MODEL_DIR)/src/%.cpp,$(BUILD)/obj/%.o,$(LIBRARY_SOURCES))
HEADERS := $(wildcard $(MODEL_DIR)/include/*.h $(MODEL_DIR)/src/*.h)

.PHONY: all test clean

all: $(BUILD)/libdemod_model.a $(BUILD)/libdemod_model.so $(BUILD)/demod_model $(BUILD)/long_replay $(BUILD)/unit_tests

$(BUILD)/obj/%.o: $(MODEL_DIR)/src/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) $(INCLUDES) -c $< -o $@

$(BUILD)/libdemod_model.a: $(LIBRARY_OBJECTS)
	@rm -f $@
	ar rcs $@ $^

$(BUILD)/libdemod_model.so: $(LIBRARY_OBJECTS)
	$(CXX) -shared -o $@ $^

$(BUILD)/demod_model: $(MODEL_DIR)/cli/demod_model.cpp $(BUILD)/libdemod_model.a $(HEADERS)
	$(CXX) $(CXXFLAGS) $(INCLUDES) $< $(BUILD)/libdemod_model.a -pthread -o $@

$(BUILD)/long_replay: $(MODEL_DIR)/cli/long_replay.cpp $(BUILD)/libdemod_model.a $(HEADERS)
	$(CXX) $(CXXFLAGS) $(INCLUDES) $< $(BUILD)/libdemod_model.a -o $@

$(BUILD)/unit_tests: $(MODEL_DIR)/tests/unit_tests.cpp $(BUILD)/libdemod_model.a $(HEADERS)
	$(CXX) $(CXXFLAGS) $(INCLUDES) $< $(BUILD)/libdemod_model.a -o $@

test: $(BUILD)/unit_tests
	$(BUILD)/unit_tests

clean:
	rm -rf $(BUILD)
