# ============================================================================
# CMakeLists.txt  --  reference model library, ccu_model and ccu_gen
# ============================================================================
cmake_minimum_required(VERSION 3.16)
project(bretten_ccu_model LANGUAGES CXX)

set(CMAKE_CXX_STANDARD 17)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
set(CMAKE_CXX_EXTENSIONS ON)

# Plain -O2 for every build type, and no host-specific tuning.
if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE Release)
endif()
set(CMAKE_CXX_FLAGS_RELEASE "-O2")
set(CMAKE_CXX_FLAGS_RELWITHDEBINFO "-O2 -g")
add_compile_options(-Wall -Wextra)

# ---------------------------------------------------------------- library
add_library(ccu_model_lib STATIC
  src/ccu_format.cpp
  src/stimulus.cpp
  src/stimulus_check.cpp
  src/cluster_model.cpp
  src/result_compare.cpp
  src/stimulus_generator.cpp
)
target_include_directories(ccu_model_lib PUBLIC src)

# ---------------------------------------------------------------- tools
add_executable(ccu_model tools/ccu_model.cpp)
target_link_libraries(ccu_model PRIVATE ccu_model_lib)

add_executable(ccu_gen tools/ccu_gen.cpp)
target_link_libraries(ccu_gen PRIVATE ccu_model_lib)


# ---------------------------------------------------------------- tests
enable_testing()
if(EXISTS ${CMAKE_CURRENT_SOURCE_DIR}/tests/CMakeLists.txt)
  add_subdirectory(tests)
endif()
