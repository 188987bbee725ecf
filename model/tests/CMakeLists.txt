# ============================================================================
# CMakeLists.txt  --  model unit tests against the directed cases
# ============================================================================
set(CASES  ${CMAKE_CURRENT_SOURCE_DIR}/../../tests/cases/model_unit)
set(RUNNER ${CMAKE_CURRENT_SOURCE_DIR}/run_case.py)
set(WORK   ${CMAKE_CURRENT_BINARY_DIR}/work)

# A missing interpreter leaves one failing test, so the check never passes unrun.
find_package(Python3 COMPONENTS Interpreter)
if(NOT Python3_Interpreter_FOUND)
  add_test(NAME model_unit_python
           COMMAND ${CMAKE_COMMAND} -E echo "FAIL model_unit_python: python3 not found")
  set_tests_properties(model_unit_python PROPERTIES WILL_FAIL TRUE)
  return()
endif()

file(GLOB STIMULI CONFIGURE_DEPENDS ${CASES}/*.stim)
file(GLOB WRONG   CONFIGURE_DEPENDS ${CASES}/bad/*.rec)
if(NOT STIMULI OR NOT WRONG)
  add_test(NAME model_unit_cases
           COMMAND ${CMAKE_COMMAND} -E echo "FAIL model_unit_cases: no cases in ${CASES}")
  set_tests_properties(model_unit_cases PROPERTIES WILL_FAIL TRUE)
  return()
endif()

# ---------------------------------------------------------------- expected results and chip rules
foreach(stim ${STIMULI})
  get_filename_component(case ${stim} NAME_WE)
  add_test(NAME model_unit_${case}
           COMMAND ${Python3_EXECUTABLE} ${RUNNER} compare --name model_unit_${case}
                   --model $<TARGET_FILE:ccu_model> --stim ${stim} --expect ${CASES}/${case}.rec
                   --work ${WORK}/${case})
  add_test(NAME model_unit_rules_${case}
           COMMAND ${Python3_EXECUTABLE} ${RUNNER} check --name model_unit_rules_${case}
                   --model $<TARGET_FILE:ccu_model> --stim ${stim})
endforeach()

# ---------------------------------------------------------------- wrong expectations must be reported
foreach(bad ${WRONG})
  get_filename_component(case ${bad} NAME_WE)
  add_test(NAME model_unit_wrong_${case}
           COMMAND ${Python3_EXECUTABLE} ${RUNNER} wrong --name model_unit_wrong_${case}
                   --model $<TARGET_FILE:ccu_model> --stim ${CASES}/${case}.stim --expect ${bad}
                   --good ${CASES}/${case}.rec --work ${WORK}/wrong_${case})
endforeach()

# ---------------------------------------------------------------- arrival orders give one result
foreach(group order six_merge dense)
  file(GLOB ORDERS CONFIGURE_DEPENDS ${CASES}/${group}_*.stim)
  add_test(NAME model_unit_same_${group}
           COMMAND ${Python3_EXECUTABLE} ${RUNNER} same --name model_unit_same_${group}
                   --model $<TARGET_FILE:ccu_model> --work ${WORK}/same_${group} ${ORDERS})
endforeach()
add_test(NAME model_unit_same_differs
         COMMAND ${Python3_EXECUTABLE} ${RUNNER} same --differ --name model_unit_same_differs
                 --model $<TARGET_FILE:ccu_model> --work ${WORK}/same_differs
                 ${CASES}/order_1.stim ${CASES}/six_merge_1.stim)

# ---------------------------------------------------------------- committed cases are current
add_test(NAME model_unit_cases_current
         COMMAND ${Python3_EXECUTABLE} ${CMAKE_CURRENT_SOURCE_DIR}/make_cases.py --verify --out ${CASES})
add_test(NAME model_unit_cases_changed
         COMMAND ${Python3_EXECUTABLE} ${CMAKE_CURRENT_SOURCE_DIR}/make_cases.py --verify-catches-change
                 --out ${CASES})
